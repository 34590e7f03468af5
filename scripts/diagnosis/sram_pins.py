#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys

PREFIX = re.compile(r"^(load_slew|max_cap|[a-z]+)")


def number(text):
    return float(text) if text not in ("", None) else None


def summary(values, digits=3):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "-"
    return f"{values[0]:.{digits}f} / {statistics.median(values):.{digits}f} / {values[-1]:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True, help="sram_pins.tcl at ss")
    parser.add_argument("--ff", required=True, help="sram_pins.tcl at ff")
    parser.add_argument("--cells", required=True, help="repair_stages.py table")
    parser.add_argument("--dout-limit", type=float, default=27.56, help="max_capacitance of dout in the SRAM view (fF)")
    args = parser.parse_args()

    with open(args.cells) as stream:
        cells = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
    with open(args.ss) as stream:
        slow = [row for row in csv.DictReader(stream, delimiter="\t")]
    with open(args.ff) as stream:
        fast = {(row["macro"], row["pin"]): row for row in csv.DictReader(stream, delimiter="\t")}

    groups = collections.defaultdict(list)
    for row in slow:
        if row["direction"] == "output" and float(row["tree_cap"] or 0) == 0:
            continue
        groups[re.sub(r"\[\d+\]$", "", row["pin"])].append(row)

    sram_cells = {name for name, row in cells.items() if row["class"] == "sram"}
    covered = set()
    print("SRAM signal pins in use, sign-off SPEF (min / median / max)")
    print(f"{'pin':7}{'pins':>6}{'slew ss (ns)':>24}{'setup ss (ns)':>26}{'hold ff (ns)':>24}{'net cap (fF)':>26}")
    for name in sorted(groups):
        rows = groups[name]
        print(f"{name:7}{len(rows):6d}{summary(number(row['slew']) for row in rows):>24}"
              f"{summary(number(row['slack_max']) for row in rows):>26}"
              f"{summary(number(fast[(row['macro'], row['pin'])]['slack_min']) for row in rows):>24}"
              f"{summary((number(row['net_cap']) for row in rows), 1):>26}")
    print()

    print("repair cells of the SRAM class by the pins they serve and by name")
    print(f"{'pin':7}{'cells':>7}  by name, with the inserting stage of the largest group")
    by_name_all = collections.Counter()
    for name in sorted(groups):
        names = set()
        for row in groups[name]:
            names.update(item for item in row["repeaters"].split(",") if item in sram_cells)
        names -= covered
        covered |= names
        by_name = collections.Counter(PREFIX.match(item).group(1) for item in names)
        by_name_all.update(by_name)
        stages = collections.Counter(cells[item]["stage"] for item in names)
        text = ", ".join(f"{prefix} {count}" for prefix, count in by_name.most_common())
        stage = f"; {stages.most_common(1)[0][0]} {stages.most_common(1)[0][1]}" if stages else ""
        print(f"{name:7}{len(names):7,d}  {text}{stage}")
    rest = sram_cells - covered
    print(f"{'other':7}{len(rest):7,d}  "
          + ", ".join(f"{prefix} {count}" for prefix, count in
                      collections.Counter(PREFIX.match(item).group(1) for item in rest).most_common()))
    print(f"SRAM class {len(sram_cells):,d} cells, {len(covered):,d} found between a macro pin and its first "
          f"other cell")
    print()

    douts = [row for name, rows in groups.items() if name.startswith("dout") for row in rows]
    over_own = sum(number(row["net_cap"]) > args.dout_limit for row in douts)
    over_tree = sum(number(row["tree_cap"]) > args.dout_limit for row in douts)
    buffered = sum(bool(row["repeaters"]) for row in douts)
    print(f"dout pins in use {len(douts)}: {buffered} drive a repeater tree; own net over {args.dout_limit} fF: "
          f"{over_own}; whole tree over it (as if unbuffered): {over_tree}")
    print(f"dout tree capacitance (fF) min / median / max: {summary((number(row['tree_cap']) for row in douts), 1)}")
    inputs = [row for name, rows in groups.items() if not name.startswith("dout") for row in rows]
    print(f"input pins in use {len(inputs)}: slew over 0.04 ns at ss {sum(number(row['slew']) > 0.04 for row in inputs)}, "
          f"hold slack under 0.15 ns at ff "
          f"{sum(number(fast[(row['macro'], row['pin'])]['slack_min'] or 9) < 0.15 for row in inputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
