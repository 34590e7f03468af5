#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|max_length|wire|fanout|split|clone|remap|hold|input|output|antbuf)\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", required=True, help="crossings.csv of the cut count")
    parser.add_argument("--cut", type=float, required=True, help="x of the cut (um)")
    parser.add_argument("--pins", help="pin table of cut_nets.tcl; without it the net list is written")
    parser.add_argument("--nets", help="net list to write")
    parser.add_argument("--window", type=float, default=250.0, help="half width of the local window (um)")
    args = parser.parse_args()

    with open(args.crossings) as stream:
        nets = [row["net"] for row in csv.DictReader(stream) if abs(float(row["cut_x"]) - args.cut) < 0.5]
    if not nets:
        print(f"FAIL no crossing at x {args.cut}")
        return 1
    if not args.pins:
        with open(args.nets, "w") as stream:
            stream.write("\n".join(nets) + "\n")
        return 0

    repair_driven = 0
    local = 0
    spans = collections.Counter()
    with open(args.pins) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        pins = [pin.split(":") for pin in row["pins"].split(" ")]
        drivers = [pin for pin in pins if pin[2] == "driver"]
        if drivers and REPAIR.match(drivers[0][0]):
            repair_driven += 1
        places = [float(pin[1]) for pin in pins if pin[1] != "port"]
        if places and all(abs(x - args.cut) <= args.window for x in places) and len(places) == len(pins):
            local += 1
        if places:
            spans[(int(min(places) // 500 * 500), int(max(places) // 500 * 500))] += 1
    print(f"cut at x {args.cut:.1f} um: {len(rows)} nets, {repair_driven} driven by repair cells, "
          f"{local} with every pin within {args.window:.0f} um of the cut")
    for (low, high), count in spans.most_common(8):
        print(f"  pins from x {low} to {high + 500} um: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
