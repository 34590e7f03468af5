#!/usr/bin/env python3
import argparse
import collections
import csv
import importlib.util
import pathlib
import re
import sys

RULES = pathlib.Path(__file__).resolve().parent.parent / "repair_classes.py"

DRIVE = re.compile(r"^(sky130_fd_sc_hd__\w+?)_(\d+)$")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|bufinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
SEQUENTIAL = re.compile(r"__(s?e?dfx\w*|s?dfr\w*|s?dfs\w*|s?dfb\w*|dl\w*clkp|dlx\w*|dlr\w*)_\d+$")


def areas(liberty):
    found = {}
    name = None
    for line in open(liberty):
        match = re.match(r'\s*cell \("([^"]+)"\)', line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*area :\s*([0-9.]+)", line)
        if match and name and name not in found:
            found[name] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="cell_timing.tcl table of the final database, ss, sign-off SPEF")
    parser.add_argument("--before", required=True, help="cell_timing.tcl table before placement repair")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--classes", required=True, help="repair_classes.tcl table of the same database")
    parser.add_argument("--rules", default=RULES)
    parser.add_argument("--slack", type=float, default=1.0)
    args = parser.parse_args()

    # The clock tree is left out: its cells are sized for the tree's slew and skew, not for data paths.
    spec = importlib.util.spec_from_file_location("repair_classes", args.rules)
    rules = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(rules)
    with open(args.classes) as stream:
        clock_tree = {row["instance"] for row in csv.DictReader(stream, delimiter="\t") if rules.origin(row) == "clock tree"}

    area = areas(args.liberty)
    with open(args.timing) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")]
    with open(args.before) as stream:
        before = {row["instance"]: row["master"] for row in csv.DictReader(stream, delimiter="\t")}

    kinds = collections.defaultdict(collections.Counter)
    saving = collections.defaultdict(lambda: [0.0, 0.0, 0])
    upsized = collections.Counter()
    total = collections.Counter()
    for row in rows:
        match = DRIVE.match(row["master"])
        if not match or not row["slack_max"] or float(row["slack_max"]) <= args.slack or row["instance"] in clock_tree:
            continue
        if re.match(r"^clk", row["instance"]):
            continue
        family, drive = match.group(1), int(match.group(2))
        kind = "repeater" if REPEATER.search(row["master"]) else "register" if SEQUENTIAL.search(row["master"]) else "logic"
        kinds[kind][drive] += 1
        total[kind] += 1
        if drive > 2:
            for index, target in enumerate((2, 1)):
                smaller = f"{family}_{target}"
                if smaller in area:
                    saving[kind][index] += area[row["master"]] - area[smaller]
            saving[kind][2] += 1
        old = before.get(row["instance"])
        if old and DRIVE.match(old) and int(DRIVE.match(old).group(2)) < drive:
            upsized[kind] += 1

    drives = sorted({drive for counter in kinds.values() for drive in counter})
    print(f"cells whose worst setup slack at ss (sign-off SPEF) is over {args.slack} ns, by drive strength")
    print(f"  {'kind':10}" + "".join(f"{'_' + str(drive):>8}" for drive in drives) + f"{'all':>9}{'over _2':>9}"
          f"{'to _2 um2':>11}{'to _1 um2':>11}{'larger than before repair':>27}")
    for kind in ("logic", "register", "repeater"):
        counter = kinds[kind]
        print(f"  {kind:10}" + "".join(f"{counter[drive]:8,d}" for drive in drives) + f"{total[kind]:9,d}"
              f"{saving[kind][2]:9,d}{saving[kind][0]:11,.0f}{saving[kind][1]:11,.0f}{upsized[kind]:27,d}")
    print("  area columns: what sizing every cell over _2 down to _2, or to _1, of its own family would free, where that "
          "size exists")
    print("  last column: cells of the placement database before timing-driven placement that now have a larger drive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
