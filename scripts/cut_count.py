#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import pathlib
import shlex
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("cut_count.tcl")


def run_tool(tool, database, cuts, out, timeout):
    env = dict(os.environ)
    env.update(UPE_CUT_DB=str(database), UPE_CUT_X=" ".join(str(cut["x"]) for cut in cuts), UPE_CUT_OUT=str(out))
    with open(out.with_suffix(".log"), "w") as log:
        result = subprocess.run(shlex.split(tool) + [str(SCRIPT)], env=env, stdout=log, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"the layout tool stopped with {result.returncode}, see {out.with_suffix('.log')}")


def read_crossings(path):
    crossings = collections.defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table):
            crossings[round(float(row["cut_x"]), 1)].append((float(row["y"]), row["units"], row["net"]))
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json with the cuts and their spans")
    parser.add_argument("--crossings", required=True, help="crossing list; written first when --db is given")
    parser.add_argument("--db", help="global route database to list the crossings from")
    parser.add_argument("--tool", help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--limit", type=float, default=0.8, help="largest share of a cut's tracks that may be used")
    parser.add_argument("--groups", type=int, default=6, help="unit groups listed for each cut")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    with open(args.floorplan) as floorplan_file:
        cuts = json.load(floorplan_file)["cuts"]
    crossings_path = pathlib.Path(args.crossings)
    if args.db:
        if not args.tool:
            parser.error("--db needs --tool")
        try:
            run_tool(args.tool, args.db, cuts, crossings_path, args.timeout)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            return 1
    if not crossings_path.exists():
        print(f"FAIL no crossing list {crossings_path}")
        return 1
    crossings = read_crossings(crossings_path)

    faults = []
    print(f"{'cut':20s} {'x (um)':>8s}  {'span (um)':>15s} {'nets':>6s} {'tracks':>6s} {'used':>6s}")
    for cut in sorted(cuts, key=lambda cut: cut["x"]):
        nets = crossings.get(round(cut["x"], 1))
        if nets is None:
            faults.append(f"cut {cut['name']} at x {cut['x']} has no crossing list")
            continue
        # A guide at a macro pin can reach over the macro's edge. Such a net is counted in the nearest span.
        counts = [0] * len(cut["spans"])
        for y, _, _ in nets:
            nearest = min(range(len(cut["spans"])),
                          key=lambda index: max(cut["spans"][index][0] - y, y - cut["spans"][index][1], 0))
            counts[nearest] += 1
        for (low, high), tracks, count in zip(cut["spans"], cut["tracks"], counts):
            print(f"{cut['name']:20s} {cut['x']:8.1f}  {low:7.1f}-{high:7.1f} {count:6d} {tracks:6d} "
                  f"{100 * count / max(tracks, 1):5.0f}%")
            if count > tracks:
                faults.append(f"cut {cut['name']} span {low:.1f}-{high:.1f} um: {count} nets over all of its "
                              f"{tracks} tracks")
        tracks = sum(cut["tracks"])
        print(f"{cut['name']:20s} {cut['x']:8.1f}  {'all':>15s} {len(nets):6d} {tracks:6d} "
              f"{100 * len(nets) / max(tracks, 1):5.0f}%")
        if len(nets) > args.limit * tracks:
            faults.append(f"cut {cut['name']}: {len(nets)} nets over {100 * args.limit:.0f}% of {tracks} tracks")
        groups = collections.Counter(units for _, units, _ in nets).most_common(args.groups)
        print(f"{'':31s} groups: " + ", ".join(f"{units} {count}" for units, count in groups))

    for fault in faults:
        print(f"FAIL {fault}")
    print("cut count " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
