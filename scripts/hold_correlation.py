#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shlex
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("hold_correlation.tcl")


def session(args, name, **settings):
    env = dict(os.environ, CORRELATION_DB=str(pathlib.Path(args.db).resolve()),
               CORRELATION_SLOW_LIBS=" ".join(args.slow_libs), CORRELATION_FAST_LIBS=" ".join(args.fast_libs))
    env.update({f"CORRELATION_{key.upper()}": value for key, value in settings.items()})
    log = pathlib.Path(args.work) / f"{name}.log"
    with log.open("w") as stream:
        result = subprocess.run(shlex.split(args.tool) + [str(SCRIPT)], env=env, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise RuntimeError(f"{name}: the timing session failed (exit {result.returncode}), see {log}")


# Wire capacitance of every net, to ground and coupled, times the factor.
def scale_spef(source, target, factor):
    in_cap = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words and words[0] == "*D_NET":
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
            elif words and words[0] == "*CAP":
                in_cap = True
            elif words and words[0].startswith("*"):
                in_cap = False
            elif in_cap and words:
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)


def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split("\t")
        try:
            slack = float(value)
        except ValueError:
            continue
        if abs(slack) < 1e3:
            slacks[name] = slack
    return slacks


# Hold, output hold and removal slack of each end, from the tables that a sign-off run leaves.
def signoff_slacks(folder, modes, corner):
    slacks = {}
    for mode in modes:
        table = pathlib.Path(folder) / mode / corner / "sta.tsv"
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "min" and fields[2] in ("hold", "output hold", "removal"):
                slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    return slacks


def spread(title, ours, reference, names):
    differences = sorted(ours[name] - reference[name] for name in names if name in ours and name in reference)
    count = len(differences)
    print(f"{title:34} {count:7,d} {differences[0]:+8.3f} {differences[count // 2]:+8.3f} "
          f"{differences[count * 99 // 100]:+8.3f} {differences[-1]:+8.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--db", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules, without .max.calibre or .min.calibre")
    parser.add_argument("--flow-sdc", required=True, help="constraints as the flow wrote them with the layout")
    parser.add_argument("--mode-sdc", action="append", required=True, help="MODE=SDC, as sign-off reads them")
    parser.add_argument("--signoff", required=True, help="timing folder of a sign-off run on the same layout")
    parser.add_argument("--signoff-corner", default="ff_n40C_1v95")
    parser.add_argument("--scale", type=float, default=1.15, help="factor on wire capacitance")
    parser.add_argument("--below", type=float, default=0.3, help="ends compared: sign-off hold under this (ns)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    modes = dict(text.split("=", 1) for text in args.mode_sdc)
    reference = signoff_slacks(args.signoff, modes, args.signoff_corner)
    ends = work / "ends.txt"
    ends.write_text("\n".join(sorted(reference)) + "\n")

    try:
        spef = {kind: work / f"{kind}.spef" for kind in ("max", "min")}
        session(args, "extract", mode="extract",
                extract=" ".join(f"{args.rules}.{kind}.calibre {path}" for kind, path in spef.items()))
        scaled = {kind: work / f"{kind}.scaled.spef" for kind in spef}
        for kind in spef:
            scale_spef(spef[kind], scaled[kind], args.scale)

        # The ECO's view: the flow's constraints and the slow extraction at both corners.
        views = {"flow": (args.flow_sdc, spef["max"], spef["max"])}
        for mode, sdc in modes.items():
            views[f"{mode}"] = (sdc, spef["max"], spef["min"])
            views[f"{mode}_scaled"] = (sdc, scaled["max"], scaled["min"])
        with concurrent.futures.ThreadPoolExecutor(len(views)) as pool:
            jobs = [pool.submit(session, args, name, mode="hold", sdc=sdc, slow_spef=str(slow),
                                fast_spef=str(fast), ends=str(ends), out=str(work / f"{name}.tsv"))
                    for name, (sdc, slow, fast) in views.items()]
            for job in jobs:
                job.result()
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1

    flow = read_slacks(work / "flow.tsv")
    own, scaled_own = {}, {}
    for mode in modes:
        for name, slack in read_slacks(work / f"{mode}.tsv").items():
            own[name] = min(slack, own.get(name, float("inf")))
        for name, slack in read_slacks(work / f"{mode}_scaled.tsv").items():
            scaled_own[name] = min(slack, scaled_own.get(name, float("inf")))

    print(f"worst hold (ns): sign-off {min(reference.values()):.4f}, ECO's view {min(flow.values()):.3f}, "
          f"own with sign-off's extraction {min(own.values()):.3f}, wire capacitance x{args.scale} "
          f"{min(scaled_own.values()):.3f}")
    names = [name for name, slack in reference.items() if slack < args.below]
    print(f"differences over the ends under {args.below} ns at sign-off (ns)")
    print(f"{'':34} {'ends':>7} {'least':>8} {'median':>8} {'99%':>8} {'most':>8}")
    spread("ECO's view less sign-off", flow, reference, names)
    spread("own extraction less sign-off", own, reference, names)
    spread(f"capacitance x{args.scale} less as built", scaled_own, own, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
