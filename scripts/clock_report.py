#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shlex
import statistics
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("clock_report.tcl")


def measure(args, corner, libs, rc):
    out = pathlib.Path(args.work) / f"{corner}.tsv"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update(
        CLOCK_DB=str(pathlib.Path(args.db).resolve()),
        CLOCK_LIBS=" ".join(libs),
        CLOCK_LEFS=" ".join(args.lef),
        CLOCK_SDC=args.sdc,
        CLOCK_RC=rc,
        CLOCK_SET_RC=args.set_rc,
        CLOCK_PORTS=" ".join(args.ports),
        CLOCK_GATES=args.gates,
        CLOCK_OUT=str(out),
    )
    log = pathlib.Path(args.work) / f"{corner}.log"
    with log.open("w") as stream:
        result = subprocess.run(shlex.split(args.tool) + [str(SCRIPT)], env=env, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not out.exists():
        raise RuntimeError(f"{corner}: the timing session failed (exit {result.returncode}), see {log}")
    sinks = []
    for line in out.read_text().splitlines():
        pin, clocks, kind, latency = line.split("\t")
        if kind == "unclocked":
            raise RuntimeError(f"{corner}: {pin} gets no clock")
        sinks.append((pin, clocks, kind, float(latency)))
    return sinks


def summarize(sinks):
    latencies = [latency for _, _, _, latency in sinks]
    flops = [latency for _, clocks, kind, latency in sinks if kind != "macro" and clocks == "clk"]
    mean = statistics.fmean(flops)
    macros = [latency for _, _, kind, latency in sinks if kind == "macro"]
    ports = [abs(latency - mean) for _, clocks, kind, latency in sinks if kind == "port" and clocks == "clk"]
    latest = max(sinks, key=lambda sink: sink[3])
    earliest = min(sinks, key=lambda sink: sink[3])
    return {
        "sinks": len(sinks),
        "macros": len(macros),
        "ports": len(ports),
        "min": min(latencies),
        "mean": mean,
        "max": max(latencies),
        "skew": max(latencies) - min(latencies),
        "macro_min": min(macros) if macros else float("nan"),
        "macro_max": max(macros) if macros else float("nan"),
        "port_offset": max(ports) if ports else 0.0,
        "latest": latest[0],
        "earliest": earliest[0],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--db", required=True, help="database (.odb) or DEF of the layout")
    parser.add_argument("--lef", nargs="*", default=[], help="technology, cell and macro LEF for a DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=LIB[,LIB...]@RC, RC being an extraction rules file or 'placement'")
    parser.add_argument("--set-rc", default="", help="layer RC script for estimates from placement")
    parser.add_argument("--ports", nargs="+", required=True, help="ports whose registers are held to the mean")
    parser.add_argument("--gates", default="*dlclkp*", help="masters of the clock gates")
    parser.add_argument("--max-insertion", type=float, default=3.5)
    parser.add_argument("--max-skew", type=float, default=0.7)
    parser.add_argument("--max-port-offset", type=float, default=0.5)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    corners = []
    for text in args.corner:
        name, rest = text.split("=", 1)
        libs, rc = rest.rsplit("@", 1)
        corners.append((name, libs.split(","), rc))

    with concurrent.futures.ThreadPoolExecutor(len(corners)) as pool:
        jobs = {name: pool.submit(measure, args, name, libs, rc) for name, libs, rc in corners}
        try:
            results = {name: summarize(job.result()) for name, job in jobs.items()}
        except (RuntimeError, subprocess.TimeoutExpired, ValueError) as error:
            print(f"FAIL {error}")
            return 1

    print(f"{'corner':8} {'sinks':>6} {'min':>6} {'mean':>6} {'max':>6} {'skew':>6} {'macros':>13} {'ports':>6}")
    for name, figures in results.items():
        print(f"{name:8} {figures['sinks']:6d} {figures['min']:6.3f} {figures['mean']:6.3f} {figures['max']:6.3f} "
              f"{figures['skew']:6.3f} {figures['macro_min']:6.3f}-{figures['macro_max']:6.3f} "
              f"{figures['port_offset']:6.3f}")
    print(f"latency and skew in ns over every register and macro clock pin; ports: largest offset of a port "
          f"register from the mean of the clk registers")

    faults = []
    for name, figures in results.items():
        if figures["macros"] == 0:
            faults.append(f"{name}: no macro clock pin found")
        if figures["max"] > args.max_insertion:
            faults.append(f"{name}: insertion delay {figures['max']:.3f} ns at {figures['latest']} "
                          f"over {args.max_insertion} ns")
        if figures["skew"] > args.max_skew:
            faults.append(f"{name}: skew {figures['skew']:.3f} ns ({figures['earliest']} to {figures['latest']}) "
                          f"over {args.max_skew} ns")
        if figures["port_offset"] > args.max_port_offset:
            faults.append(f"{name}: a port register lies {figures['port_offset']:.3f} ns from the mean, "
                          f"over {args.max_port_offset} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS clock tree within the limits at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
