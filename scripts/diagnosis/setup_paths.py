#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys


def read(path, key="instance"):
    with open(path) as stream:
        return {row[key]: row for row in csv.DictReader(stream, delimiter="\t")}


def unit(pin):
    """Unit of a path end: the top instance of the hierarchy, a port bus, or a synthesized cell."""
    if not pin:
        return "unconstrained"
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    name = pin.split("/")[0]
    if name.startswith("u_"):
        return name.split(".")[0]
    return "top"


def number(text):
    return float(text) if text not in ("", None) else None


def percentiles(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]
    return f"{len(values):7,d} {pick(0.1):8.2f} {statistics.median(values):8.2f} {pick(0.9):8.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="repair_stages.py table")
    parser.add_argument("--slack", required=True, help="stage_slack.py table")
    parser.add_argument("--signoff", required=True, help="cell_nets.tcl with sign-off's SPEF")
    parser.add_argument("--placement", required=True, help="cell_nets.tcl with placement estimates")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    cells = read(args.cells)
    slack = read(args.slack)
    signoff = read(args.signoff)
    placement = read(args.placement)

    sets = {
        "setup class": [name for name in signoff if cells[name]["class"] == "setup"],
        "rebuffer, all classes": [name for name in signoff if name.startswith("rebuffer")],
    }
    for title, names in sets.items():
        print(f"{title}: {len(names):,d} cells, worst setup path through each at sign-off (ss, sign-off SPEF)")
        groups = collections.Counter()
        stage_slack = collections.defaultdict(list)
        signoff_slack = collections.defaultdict(list)
        for name in names:
            row = signoff[name]
            group = f"{unit(row['startpoint'])} -> {unit(row['endpoint'])}"
            groups[group] += 1
            if number(slack[name]["setup_stage"]) is not None:
                stage_slack[group].append(number(slack[name]["setup_stage"]))
            if number(row["slack"]) is not None:
                signoff_slack[group].append(number(row["slack"]))
        print(f"  {'start unit -> end unit':44}{'cells':>7}{'stage median':>14}{'sign-off median':>17}")
        for group, count in groups.most_common(args.top):
            stage = f"{statistics.median(stage_slack[group]):+.2f}" if stage_slack[group] else "-"
            final = f"{statistics.median(signoff_slack[group]):+.2f}" if signoff_slack[group] else "-"
            print(f"  {group:44}{count:7,d}{stage:>14}{final:>17}")
        print(f"  {len(groups)} groups in all")
        print()

    print("placement estimate against sign-off's extraction, output net of each cell (ratio estimate / extracted)")
    print(f"  {'cells':28}{'figure':16}{'nets':>7} {'p10':>8} {'median':>8} {'p90':>8}")
    for title, names in sets.items():
        for label, column, least in (("wire cap", "out_wire_cap", 1.0), ("net cap", "out_cap", 1.0),
                                     ("wire delay", "out_delay", 0.002)):
            ratios = []
            for name in names:
                extracted = number(signoff[name][column])
                estimate = number(placement.get(name, {}).get(column))
                if extracted is not None and estimate is not None and extracted >= least:
                    ratios.append(estimate / extracted)
            if ratios:
                print(f"  {title:28}{label:16}{percentiles(ratios)}")
    print("  nets under 1 fF of wire, or under 2 ps of wire delay, are left out of the ratios")

    print()
    print("output nets by extracted wire capacitance, setup class")
    bands = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 10000)]
    for low, high in bands:
        ratios = []
        delays = []
        for name in sets["setup class"]:
            extracted = number(signoff[name]["out_wire_cap"])
            estimate = number(placement[name]["out_wire_cap"])
            if extracted is None or estimate is None or not low <= extracted < high or extracted < 1.0:
                continue
            ratios.append(estimate / extracted)
            extracted_delay = number(signoff[name]["out_delay"])
            estimate_delay = number(placement[name]["out_delay"])
            if extracted_delay and estimate_delay is not None and extracted_delay >= 0.002:
                delays.append(estimate_delay / extracted_delay)
        if ratios:
            print(f"  {low:>5}-{high:<5} fF  cap {percentiles(ratios)}   delay "
                  + (percentiles(delays) if delays else "-"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
