#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import re
import shlex
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("repair_classes.tcl")

# NAMES THE FLOW GIVES
# Cells of the synthesized netlist and of the clock tree are counted apart and never as repair.
SYNTHESIS = re.compile(r"^(_\d+_|u_)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_|.*_split\d+$)")
PORT = re.compile(r"^(input|output)\d+$")
HOLD = re.compile(r"^hold\d+$")
SLEW_LOAD = re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")
SETUP = re.compile(r"^(rebuffer|split|clone|remap)\d+$")
PREFIX = re.compile(r"^(load_slew|max_cap|max_length|[a-z]+)")

CLASSES = [
    ("port", "port buffers"),
    ("scan", "scan paths"),
    ("hold", "hold from clock skew"),
    ("sram", "SRAM paths"),
    ("long", "long east-west nets"),
    ("slew", "slew and load"),
    ("setup", "setup"),
    ("other", "other"),
]


def classify(row, length):
    """Class of one repair cell; the first rule that holds wins."""
    name = row["instance"]
    loads = {kind: int(row[kind]) for kind in ("sram", "clock", "scan_data", "scan_enable", "register", "logic", "port")}
    scan_only = loads["scan_data"] + loads["scan_enable"] > 0 and sum(loads.values()) == loads["scan_data"] + loads["scan_enable"]
    tree_dx, tree_dy = float(row["tree_dx"]), float(row["tree_dy"])
    if PORT.match(name):
        return "port"
    if scan_only or row["root_master"] in ("scan_en", "scan_mode"):
        return "scan"
    if HOLD.match(name):
        return "hold"
    if row["root_kind"] == "sram" or loads["sram"]:
        return "sram"
    if tree_dx >= length and tree_dx >= tree_dy:
        return "long"
    if SLEW_LOAD.match(name):
        return "slew"
    if SETUP.match(name):
        return "setup"
    return "other"


def origin(row):
    name = row["instance"]
    if SYNTHESIS.match(name):
        return "synthesis"
    if CLOCK_TREE.match(name) or int(row["clock"]):
        return "clock tree"
    return "repair"


def dump(args, db, out):
    env = dict(os.environ, REPAIR_DB=str(pathlib.Path(db).resolve()), REPAIR_LEFS=" ".join(args.lef),
               REPAIR_OUT=str(out), REPAIR_LIBS=" ".join(args.libs), REPAIR_SDC=args.sdc, REPAIR_SET_RC=args.set_rc)
    log = out.with_suffix(".log")
    with log.open("w") as stream:
        result = subprocess.run(shlex.split(args.tool) + [str(SCRIPT)], env=env, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"the layout session failed on {db} (exit {result.returncode}), see {log}")


def tally(rows, length):
    table = {key: [0, 0.0] for key, _ in CLASSES}
    apart = {"synthesis": [0, 0.0], "clock tree": [0, 0.0]}
    prefixes = {}
    skews = {"hold": [], "scan": []}
    for row in rows:
        area = float(row["area"])
        kind = origin(row)
        if kind != "repair":
            apart[kind][0] += 1
            apart[kind][1] += area
            continue
        key = classify(row, length)
        if HOLD.match(row["instance"]) and row.get("skew") and key in skews:
            skews[key].append(float(row["skew"]))
        table[key][0] += 1
        table[key][1] += area
        match = PREFIX.match(row["instance"])
        prefix = match.group(1) if match else row["instance"]
        prefixes.setdefault(prefix, {}).setdefault(key, 0)
        prefixes[prefix][key] += 1
    return table, apart, {"prefixes": prefixes, "skews": skews}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--db", action="append", required=True, help="NAME=database (.odb or .def); repeatable")
    parser.add_argument("--lef", nargs="*", default=[], help="technology, cell and macro LEF for a DEF")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files; with them hold cells get their skew")
    parser.add_argument("--sdc", default="")
    parser.add_argument("--set-rc", default="", help="layer RC script for estimates from placement")
    parser.add_argument("--skew", type=float, default=0.1, help="skew (ns) from which a hold cell counts as due to it")
    parser.add_argument("--length", type=float, default=500.0, help="east-west span of a long net (um)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = []
    for text in args.db:
        label, db = text.split("=", 1)
        out = work / f"{label}.tsv"
        out.unlink(missing_ok=True)
        try:
            dump(args, db, out)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            return 1
        with out.open() as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        results.append((label, tally(rows, args.length)))

    labels = [label for label, _ in results]
    print(f"{'class':24}" + "".join(f"{label:>22}" for label in labels))
    print(f"{'':24}" + "".join(f"{'cells':>10}{'um2':>12}" for _ in labels))
    totals = [[0, 0.0] for _ in labels]
    for key, title in CLASSES:
        line = f"{title:24}"
        for index, (_, (table, _, _)) in enumerate(results):
            count, area = table[key]
            totals[index][0] += count
            totals[index][1] += area
            line += f"{count:10,d}{area:12,.0f}"
        print(line)
    print(f"{'repair, all classes':24}" + "".join(f"{count:10,d}{area:12,.0f}" for count, area in totals))
    for kind in ("clock tree", "synthesis"):
        print(f"{kind + ' (not repair)':24}" + "".join(
            f"{apart[kind][0]:10,d}{apart[kind][1]:12,.0f}" for _, (_, apart, _) in results))
    print(f"buffers and inverters only; long nets span at least {args.length:.0f} um east-west")

    print()
    print("repair cells by name prefix and class")
    for label, (_, _, extra) in results:
        prefixes = extra["prefixes"]
        for prefix in sorted(prefixes):
            split = ", ".join(f"{key} {count}" for key, count in sorted(prefixes[prefix].items(), key=lambda item: -item[1]))
            print(f"  {label:12} {prefix:16} {sum(prefixes[prefix].values()):7,d}  {split}")

    if args.libs:
        print()
        print("hold cells by the clock skew of the path they pad (capture less launch, less CRPR, plus uncertainty)")
        for label, (_, _, extra) in results:
            for key, values in extra["skews"].items():
                if not values:
                    continue
                values.sort()
                over = sum(1 for value in values if value >= args.skew)
                print(f"  {label:12} {key:6} {len(values):6,d} timed, median skew {values[len(values) // 2]:6.3f} ns, "
                      f"{over:6,d} ({100.0 * over / len(values):.0f}%) at {args.skew} ns or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
