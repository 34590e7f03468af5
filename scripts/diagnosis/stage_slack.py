#!/usr/bin/env python3
import argparse
import csv
import pathlib
import statistics
import sys

STAGES = ["3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_6_place_repair_timing", "4_1_cts", "5_1_grt",
          "5_3_fillcell", "5_route"]
CLASSES = ["port", "scan", "hold", "sram", "long", "slew", "setup", "other"]


def read_timing(path):
    with open(path) as stream:
        return {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}


def number(text):
    return float(text) if text not in ("", None) else None


def percentile(values, share):
    if not values:
        return None
    values = sorted(values)
    return values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return (f"{len(values):6,d} {percentile(values, 0.1):+8.3f} {statistics.median(values):+8.3f} "
            f"{percentile(values, 0.9):+8.3f}")


def stage_timing(work, stage, corner):
    path = pathlib.Path(work) / f"{stage}.{corner}.tsv"
    return read_timing(path) if path.exists() else None


def root_before(name, timing, before):
    """Walk from a new cell back to the first driver that the previous stage database already holds."""
    seen = set()
    while name in timing and name not in before and name not in seen:
        seen.add(name)
        name = timing[name]["driver"]
        if not name or name.startswith("port:"):
            return None
    return name if name in before else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="instance, class and inserting stage (repair_stages.py)")
    parser.add_argument("--timing", required=True, help="folder of STAGE.CORNER.tsv from cell_timing.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as stream:
        cells = list(csv.DictReader(stream, delimiter="\t"))
    signoff_ss = read_timing(pathlib.Path(args.timing) / "6_final.ss.tsv")
    signoff_ff = read_timing(pathlib.Path(args.timing) / "6_final.ff.tsv")
    ss = {stage: stage_timing(args.timing, stage, "ss") for stage in STAGES}
    ff = {stage: stage_timing(args.timing, stage, "ff") for stage in STAGES}

    out = open(args.out, "w")
    out.write("instance\tclass\tstage\tsetup_before\tsetup_stage\thold_stage\tslew_stage\t"
              "setup_signoff\thold_signoff\tslew_signoff\n")
    groups = {}
    for cell in cells:
        name, key, stage = cell["instance"], cell["class"], cell["stage"]
        here = ss.get(stage) or {}
        row = here.get(name, {})
        hold_row = (ff.get(stage) or {}).get(name, {})
        previous = STAGES[STAGES.index(stage) - 1] if stage in STAGES and STAGES.index(stage) > 0 else None
        before = None
        if previous and ss.get(previous):
            root = root_before(name, here, ss[previous])
            if root:
                before = number(ss[previous][root]["slack_max"])
        values = [before, number(row.get("slack_max")), number(hold_row.get("slack_min")),
                  number(row.get("slew_load")), number(signoff_ss.get(name, {}).get("slack_max")),
                  number(signoff_ff.get(name, {}).get("slack_min")),
                  number(signoff_ss.get(name, {}).get("slew_load"))]
        out.write("\t".join([name, key, stage] + ["" if value is None else f"{value:.4f}" for value in values]) + "\n")
        kind = "hold cells" if name.startswith("hold") else "other cells"
        for label in (key, f"{key}/{stage}", f"{key}/{kind}"):
            groups.setdefault(label, []).append(values)
    out.close()

    header = f"{'':34}{'count':>6} {'p10':>8} {'median':>8} {'p90':>8}"
    columns = [("setup slack at ss before, root driver in previous stage (ns)", 0),
               ("setup slack at ss at inserting stage (ns)", 1),
               ("setup slack at ss, sign-off SPEF (ns)", 4),
               ("hold slack at ff at inserting stage (ns)", 2),
               ("hold slack at ff, sign-off SPEF (ns)", 5),
               ("worst load slew at ss at inserting stage (ns)", 3),
               ("worst load slew at ss, sign-off SPEF (ns)", 6)]
    for title, index in columns:
        print(title)
        print(header)
        for label in sorted(groups, key=lambda text: (CLASSES.index(text.split("/")[0]), text)):
            values = [entry[index] for entry in groups[label]]
            if any(value is not None for value in values):
                print(f"  {label:32}{spread(values)}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
