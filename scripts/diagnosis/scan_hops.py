#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def number(text):
    return float(text) if text not in ("", None) else None


def spread(values):
    if not values:
        return f"{0:6d}        -        -        -"
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]
    return f"{len(values):6,d} {pick(0.1):+8.3f} {statistics.median(values):+8.3f} {pick(0.9):+8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hops", required=True, help="scan_hops.tcl table")
    parser.add_argument("--hold-cells", type=int, default=0, help="hold cells in the database, for the share")
    args = parser.parse_args()

    with open(args.hops) as stream:
        hops = list(csv.DictReader(stream, delimiter="\t"))

    def skew(hop):
        launch = (number(hop["early_launch"]) + number(hop["late_launch"])) / 2
        capture = (number(hop["early_capture"]) + number(hop["late_capture"])) / 2
        return capture - launch

    def kind(hop):
        if hop["gate_launch"] != hop["gate_capture"]:
            return "different clock gate"
        if hop["tap_launch"] != hop["tap_capture"]:
            return "different tap"
        if hop["branch_launch"] != hop["branch_capture"]:
            return "different branch"
        if hop["leaf_launch"] != hop["leaf_capture"]:
            return "different leaf net"
        return "same leaf net"

    kinds = ["same leaf net", "different leaf net", "different branch", "different tap", "different clock gate"]
    print(f"{len(hops):,d} hops in {len({hop['chain'] for hop in hops})} chains "
          f"({sum(hop['feed'] == 'direct' for hop in hops):,d} fed straight from the previous flop's output)")
    print("each hop is counted under its first difference, from the clock gate down to the leaf net")
    print()
    print(f"{'hop':22}{'hops':>7}{'with hold':>11}{'hold cells':>12}   skew at ff, capture less launch (ns)")
    print(f"{'':52}{'count':>6} {'p10':>8} {'median':>8} {'p90':>8}")
    total = 0
    for name in kinds:
        group = [hop for hop in hops if kind(hop) == name]
        cells = sum(int(hop["hold_cells"]) for hop in group)
        total += cells
        padded = sum(int(hop["hold_cells"]) > 0 for hop in group)
        print(f"{name:22}{len(group):7,d}{padded:11,d}{cells:12,d}   {spread([skew(hop) for hop in group])}")
    print(f"{'all':22}{len(hops):7,d}{sum(int(hop['hold_cells']) > 0 for hop in hops):11,d}{total:12,d}   "
          f"{spread([skew(hop) for hop in hops])}")
    print()

    crossing = [hop for hop in hops if kind(hop) != "same leaf net"]
    print(f"hops across leaf nets or higher: {len(crossing):,d}, hold cells on them "
          f"{sum(int(hop['hold_cells']) for hop in crossing):,d}; on hops within one leaf net "
          f"{sum(int(hop['hold_cells']) for hop in hops if kind(hop) == 'same leaf net'):,d}")
    if args.hold_cells:
        print(f"hold cells on scan hops {total:,d} of {args.hold_cells:,d} in the database")
    print()

    print("hold cells per hop against skew at ff")
    bands = [(-1.0, 0.0), (0.0, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 1.0)]
    for low, high in bands:
        group = [hop for hop in hops if low <= skew(hop) < high]
        if group:
            cells = sum(int(hop["hold_cells"]) for hop in group)
            print(f"  {low:+.2f} to {high:+.2f} ns {len(group):6,d} hops {cells:6,d} hold cells "
                  f"{cells / len(group):5.2f} per hop")
    print()
    slacks = [number(hop["hold_slack"]) for hop in hops if number(hop["hold_slack"]) is not None]
    print(f"hold slack at the scan data pins at ff: {spread(slacks)} (count, p10, median, p90)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
