#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# The kit update's rule, as the specification states it: drive-strength-1 scan flops, the dlygate4sd1 delay
# cell, and every four-input AND-OR-invert and OR-AND-invert cell at every drive.
RULE = (
    r"sky130_fd_sc_hd__s(e)?df\w+_1",
    r"sky130_fd_sc_hd__dlygate4sd1_\d+",
    r"sky130_fd_sc_hd__(a211oi|a22oi|a2bb2oi|a31oi|o211ai|o22ai|o2bb2ai|o31ai)_\d+",
)


def read_list(path):
    patterns = []
    with open(path) as names:
        for line in names:
            patterns.extend(line.split("#")[0].split())
    return patterns


def netlist_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise SystemExit(f"FAIL {path} holds no module")
    return re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)


def def_cells(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {path} has no COMPONENTS section")
    return [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--dont-use", help="the kit's list of banned cells, names or patterns")
    parser.add_argument("--rule", action="store_true", help="also apply the specification's rule")
    args = parser.parse_args()

    patterns = read_list(args.dont_use) if args.dont_use else []
    if args.dont_use and not patterns:
        print(f"FAIL {args.dont_use} names no cell")
        return 1
    if not patterns and not args.rule:
        print("FAIL no list of banned cells and no rule")
        return 1

    cells = netlist_cells(args.netlist) if args.netlist else def_cells(args.def_file)
    cells = [(master, name) for master, name in cells if master not in ("module", "input", "output", "wire")]
    if not cells:
        print("FAIL no cell instances found")
        return 1

    banned = {}
    for master, name in cells:
        listed = any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)
        ruled = args.rule and any(re.fullmatch(expression, master) for expression in RULE)
        if listed or ruled:
            banned.setdefault(master, []).append(name)

    source_name = args.netlist or args.def_file
    if banned:
        for master in sorted(banned):
            print(f"{master:36} {len(banned[master]):7d}   first {banned[master][0]}")
        count = sum(len(names) for names in banned.values())
        print(f"FAIL {count} banned instances of {len(banned)} cells among {len(cells)} in {source_name}")
        return 1
    print(f"PASS no banned instance among {len(cells)} in {source_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
