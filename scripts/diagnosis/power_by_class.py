#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import repair_classes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="instance table of scripts/repair_classes.py")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--length", type=float, default=500.0)
    args = parser.parse_args()

    kinds = {}
    with open(args.classes) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            origin = repair_classes.origin(row)
            kinds[row["instance"]] = repair_classes.classify(row, args.length) if origin == "repair" else origin

    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    with open(args.power) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            kind = kinds.get(row["instance"])
            if kind is None:
                cell = row["cell"]
                if "sram" in cell:
                    kind = "SRAM macros"
                elif re.search(r"__(sdf|sedf|df|dlx|dlr)", cell):
                    kind = "registers and latches"
                elif "dlclkp" in cell:
                    kind = "clock gates"
                else:
                    kind = "logic"
            power[kind][0] += float(row["internal_w"])
            power[kind][1] += float(row["switching_w"])
            power[kind][2] += float(row["total_w"])

    total = sum(value[2] for value in power.values())
    print(f"{'group':24}{'internal':>10}{'switching':>10}{'total':>10}  mW")
    for kind, (internal, switching, all_power) in sorted(power.items(), key=lambda item: -item[1][2]):
        print(f"{kind:24}{internal * 1e3:10.2f}{switching * 1e3:10.2f}{all_power * 1e3:10.2f}")
    print(f"{'all instances':24}{'':20}{total * 1e3:10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
