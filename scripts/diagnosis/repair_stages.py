#!/usr/bin/env python3
import argparse
import csv
import importlib.util
import pathlib
import sys

RULES = pathlib.Path(__file__).resolve().parent.parent / "repair_classes.py"

STAGES = [
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement resize"),
    ("3_6_place_repair_timing", "placement repair"),
    ("4_1_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_3_fillcell", "detailed route"),
    ("5_route", "post-route ECO"),
]


def load_rules(path):
    spec = importlib.util.spec_from_file_location("repair_classes", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_names(path):
    with open(path) as stream:
        return {line.split("\t", 1)[0] for line in stream if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", default=RULES)
    parser.add_argument("--classes", required=True, help="table of repair_classes.tcl on the final database")
    parser.add_argument("--names", required=True, help="folder of STAGE.tsv instance lists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = load_rules(args.rules)
    names = {stage: read_names(pathlib.Path(args.names) / f"{stage}.tsv") for stage, _ in STAGES}
    with open(args.classes) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))

    # First stage database that holds the name
    table = {}
    out = open(args.out, "w")
    out.write("instance\tmaster\tarea\tclass\tstage\n")
    for row in rows:
        if rules.origin(row) != "repair":
            continue
        key = rules.classify(row, 500.0)
        stage = next((stage for stage, _ in STAGES if row["instance"] in names[stage]), "6_final")
        out.write(f"{row['instance']}\t{row['master']}\t{row['area']}\t{key}\t{stage}\n")
        cell = table.setdefault((key, stage), [0, 0.0])
        cell[0] += 1
        cell[1] += float(row["area"])
    out.close()

    # Cells of every name that entered at a stage and how many of them remain
    entered = {}
    previous = set()
    for stage, _ in STAGES:
        entered[stage] = names[stage] - previous
        previous = previous | names[stage]
    final = {row["instance"] for row in rows}

    stages = [stage for stage, _ in STAGES] + ["6_final"]
    titles = dict(STAGES, **{"6_final": "final"})
    print(f"{'class':8}" + "".join(f"{titles[stage]:>18}" for stage in stages) + f"{'all':>10}")
    for key, _ in rules.CLASSES:
        counts = [table.get((key, stage), [0, 0.0]) for stage in stages]
        print(f"{key:8}" + "".join(f"{count:>8,d}{area:>10,.0f}" for count, area in counts)
              + f"{sum(count for count, _ in counts):>10,d}")
    totals = [sum(table.get((key, stage), [0, 0.0])[0] for key, _ in rules.CLASSES) for stage in stages]
    print(f"{'all':8}" + "".join(f"{count:>18,d}" for count in totals) + f"{sum(totals):>10,d}")

    print()
    print("names that entered at each stage and remain in the final database, by prefix")
    for stage, title in STAGES:
        prefixes = {}
        for name in entered[stage]:
            prefix = rules.PREFIX.match(name)
            prefix = prefix.group(1) if prefix else name
            if prefix in ("_", "u") or name.startswith(("_", "u_", "FILLER", "TAP", "PHY", "fill")):
                continue
            count = prefixes.setdefault(prefix, [0, 0])
            count[0] += 1
            count[1] += name in final
        largest = sorted(prefixes.items(), key=lambda item: (-item[1][0], item[0]))[:8]
        text = ", ".join(f"{prefix} {count[0]}/{count[1]}" for prefix, count in largest)
        print(f"  {title:18} {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
