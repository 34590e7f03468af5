#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--places", required=True, help="table of cell_places.tcl")
    parser.add_argument("--box", nargs=4, type=float, default=[900, 0, 2700, 1265], help="x0 y0 x1 y1 (um)")
    parser.add_argument("--bin", type=float, default=100.0)
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 (um) whose cells are listed by unit")
    args = parser.parse_args()

    area = collections.Counter()
    pins = collections.Counter()
    units = collections.Counter()
    with open(args.places) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            x, y = float(row["x"]), float(row["y"])
            key = (int(x // args.bin), int(y // args.bin))
            area[key] += float(row["area"])
            pins[key] += int(row["pins"])
            if args.window and args.window[0] <= x <= args.window[2] and args.window[1] <= y <= args.window[3]:
                match = re.match(r"^(u_[a-z_]+)", row["instance"])
                unit = match.group(1) if match else ("unnamed logic" if row["instance"].startswith("_")
                                                     else re.sub(r"\d+$", "", row["instance"]))
                units[unit] += float(row["area"])

    columns = range(int(args.box[0] // args.bin), int(args.box[2] // args.bin))
    rows = range(int(args.box[3] // args.bin), int(args.box[1] // args.bin) - 1, -1)
    square = args.bin * args.bin
    print(f"cell area in % of each {args.bin:.0f} um square (rows by y, columns from x {args.box[0]:.0f} um)")
    for row in rows:
        print(f"{row * args.bin:6.0f} " + " ".join(f"{100 * area[(column, row)] / square:3.0f}" for column in columns))
    print("pins in each square")
    for row in rows:
        print(f"{row * args.bin:6.0f} " + " ".join(f"{pins[(column, row)]:5d}" for column in columns))
    if args.window:
        print(f"cell area by unit in x {args.window[0]:.0f}-{args.window[2]:.0f}, y {args.window[1]:.0f}-{args.window[3]:.0f} um: "
              f"{sum(units.values()):.0f} um2")
        for unit, value in units.most_common(8):
            print(f"  {unit:20} {value:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
