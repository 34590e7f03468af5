#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "scan_shift_tb.sv"
CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_chains(path):
    chains = {}
    with open(path) as listing:
        header = listing.readline().split()
        if header[:4] != ["chain", "order", "instance", "clock"]:
            sys.exit(f"scan_shift: {path} is not a chain list")
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            row = dict(zip(header, fields))
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["order"]))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {path} lists chains {sorted(chains)}, {CHAINS} wanted")
    return chains


def is_flop(row):
    return "__sdf" in row["cell"] or "__sedf" in row["cell"]


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = {"cell": match.group(1), "pins": pins, "span": match.span(3)}
    return instances


def macro_stubs(lef_files, cells):
    # The shift never reads the macros, so each one becomes an empty module with its LEF pins and outputs
    # held low.
    stubs = []
    for lef in lef_files:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            if macro not in cells:
                continue
            buses = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                direction = "output" if re.search(r"DIRECTION OUTPUT", pin_body) else "input"
                base, _, bit = pin.partition("[")
                entry = buses.setdefault(base, [direction, -1])
                if bit:
                    entry[1] = max(entry[1], int(bit.rstrip("]")))
            ports = []
            for base, (direction, top) in buses.items():
                width = f"[{top}:0] " if top >= 0 else ""
                ports.append(f"  {direction} {width}{base}")
            holds = [f"  assign {base} = '0;" for base, (direction, _) in buses.items() if direction == "output"]
            stubs.append(f"module {macro} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(holds) + "\nendmodule\n")
    return "\n".join(stubs)


def break_chain(text, instances, chains, chain):
    # Bad case: one flop in the middle of the chain takes the scan data of its predecessor, which drops the
    # predecessor from the chain.
    flops = [row["instance"] for row in chains[chain] if is_flop(row)]
    victim = flops[len(flops) // 2]
    predecessor = flops[len(flops) // 2 - 1]
    start, end = instances[victim]["span"]
    pins = text[start:end]
    net = instances[predecessor]["pins"]["SCD"]
    scan_data = f".SCD({net} )" if net.startswith("\\") else f".SCD({net})"
    new_pins = re.sub(r"\.SCD\(\s*.*?\s*\)", lambda match: scan_data, pins, count=1, flags=re.S)
    print(f"scan_shift: broken copy takes {predecessor} out of chain {chain}")
    return text[:start] + new_pins + text[end:]


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written at stitching")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros, for empty models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain broken")
    args = parser.parse_args()

    for tool in ("verilator",):
        if not shutil.which(tool):
            sys.exit(f"scan_shift: {tool} not found")
    models = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()
    instances = read_instances(text)

    # CHAIN LIST AGAINST THE NETLIST
    for chain, rows in chains.items():
        for row in rows:
            instance = instances.get(row["instance"])
            if instance is None:
                sys.exit(f"scan_shift: chain {chain} lists {row['instance']}, which the netlist lacks")
            # Repair may resize a flop after stitching, but never change its kind.
            if instance["cell"].rsplit("_", 1)[0] != row["cell"].rsplit("_", 1)[0]:
                sys.exit(f"scan_shift: {row['instance']} is a {instance['cell']} in the netlist")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.break_chain is not None:
        text = break_chain(text, instances, chains, args.break_chain)
    netlist = work / "netlist.v"
    netlist.write_text(text)
    cells = {instance["cell"] for instance in instances.values()}
    stubs = work / "macros.v"
    stubs.write_text(macro_stubs(args.lef, cells))

    # BUILD
    build = work / "obj"
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
        "--Mdir", str(build), "-o", "scan_shift", "--x-initial", "unique", "--x-assign", "unique",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
        str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"), str(stubs), str(netlist), str(HARNESS),
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "build.log").read_text()[-3000:])
            sys.exit("scan_shift: the simulation did not build")

    # SHIFT
    plusargs = [f"+length{chain}={sum(is_flop(row) for row in chains[chain])}" for chain in range(CHAINS)]
    run = subprocess.run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
                          f"+seed={args.seed}", *plusargs], capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    (work / "shift.log").write_text(output)
    print("\n".join(line for line in output.splitlines() if re.match(r"(PASS|FAIL|\d+ passed)", line)))
    if run.returncode != 0 or not re.search(rf"^{CHAINS} passed, 0 failed$", output, re.M):
        sys.exit("scan_shift: the shift failed")


if __name__ == "__main__":
    main()
