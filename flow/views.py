#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
TYPICAL = "tt_025C_1v80"


def run_session(tool, script, log, settings):
    environment = dict(os.environ, **settings)
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(tool) + [str(script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


def cut_resistances(lef):
    """Tcl dict of ohms per cut layer, from a technology LEF that gives them."""
    text = re.sub(r"#.*", "", Path(lef).read_text())
    found = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;(?:(?!^END).)*?^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", text,
                       re.M | re.S)
    if not found:
        raise SystemExit(f"{lef} gives no cut resistance")
    return " ".join(f"{layer} {ohms}" for layer, ohms in found)


def model_sdc(source, target):
    """A copy of the constraints without set_driving_cell, which write_timing_model would count into every arc."""
    target.mkdir(parents=True, exist_ok=True)
    for path in source.parent.glob("*.sdc"):
        text = re.sub(r"^\s*set_driving_cell\b.*\n", "", path.read_text(), flags=re.M)
        (target / path.name).write_text(text)
    return target / source.name


# CORNER ORDER OF THE TIMING MODELS
ARC = re.compile(r'related_pin\s*:\s*"?([^";]+)"?\s*;(.*?)timing_type\s*:\s*"?(\w+)"?\s*;(.*?)(?=\btiming\s*\(|\bpin\s*\(|\Z)', re.S)
TABLE = re.compile(r'\b(cell_rise|cell_fall)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(([^)]*)\)', re.S)


def output_delays(path):
    """{(pin, related pin, arc type, table): least delay} of the clock-to-output and combinational arcs."""
    delays = {}
    for pin, body in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)', path.read_text(), re.S):
        for related, before, kind, after in ARC.findall(body):
            if kind not in ("rising_edge", "falling_edge", "combinational"):
                continue
            for table, values in TABLE.findall(before + after):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values)]
                delays[(pin, related.strip(), kind, table)] = min(numbers)
    return delays


def check_corner_order(out):
    """Every arc must be faster at the fast corner than at the typical one, and there than at the slow one."""
    models = [output_delays(out / f"upe_{corner}.lib") for corner in CORNERS]
    slow, typical, fast = models
    arcs = sorted(set(slow) & set(typical) & set(fast))
    wrong = [arc for arc in arcs if not fast[arc] < typical[arc] < slow[arc]]
    good = bool(arcs) and not wrong
    print(f"{'PASS' if good else 'FAIL'} timing models: {len(arcs) - len(wrong)} of {len(arcs)} output arcs are "
          f"faster at ff than at tt and at tt than at ss")
    for pin, related, kind, table in wrong[:5]:
        arc = (pin, related, kind, table)
        print(f"  {related} -> {pin} {kind} {table}: ss {slow[arc]}, tt {typical[arc]}, ff {fast[arc]}")
    return good


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views of one routed database.")
    parser.add_argument("--tool", help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--db")
    parser.add_argument("--gds")
    parser.add_argument("--cell-libs", help="folder of the standard-cell Liberty files")
    parser.add_argument("--macro-libs", nargs="+", default=[])
    parser.add_argument("--rules", help="extraction rules without .min.calibre and the like")
    parser.add_argument("--cut-lef", help="technology LEF that gives the resistance of each cut")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check-only", action="store_true", help="check the timing models in --out")
    arguments = parser.parse_args()
    if arguments.check_only:
        return 0 if check_corner_order(Path(arguments.out)) else 1
    needed = ("tool", "db", "gds", "cell_libs", "rules", "cut_lef", "mode")
    if absent := [name for name in needed if not getattr(arguments, name)]:
        parser.error(f"writing views needs --{', --'.join(name.replace('_', '-') for name in absent)}")

    out = Path(arguments.out).resolve()
    logs = out / "logs"
    if out.exists():
        shutil.rmtree(out)
    logs.mkdir(parents=True)
    script = Path(__file__).with_name("views.tcl").resolve()
    macros = [str(Path(lib).resolve()) for lib in arguments.macro_libs]
    libs = {corner: [str(Path(arguments.cell_libs).resolve() / f"sky130_fd_sc_hd__{corner}.lib")] + macros
            for corner in CORNERS}
    modes = dict(entry.split("=", 1) for entry in arguments.mode)
    common = {"UPE_VIEW_DB": str(Path(arguments.db).resolve()), "UPE_VIEW_OUT": str(out),
              "UPE_VIEW_CUTS": cut_resistances(arguments.cut_lef)}

    # Sessions of each corner, and the layout views
    first_mode = next(iter(modes))
    sdc_for_models = model_sdc(Path(modes[first_mode]).resolve(), out / "logs" / "sdc_for_models")
    sessions = {f"corner_{corner}": dict(common, UPE_VIEW_STEP="corner", UPE_VIEW_CORNER=corner,
                                         UPE_VIEW_LIBS=" ".join(libs[corner]), UPE_VIEW_SDC=str(sdc_for_models),
                                         UPE_VIEW_RULES=str(Path(f"{arguments.rules}.{rc}.calibre").resolve()),
                                         UPE_VIEW_SPEF=str(out / f"upe_{corner}.spef"),
                                         UPE_VIEW_LIB=str(out / f"upe_{corner}.lib"))
                for corner, rc in CORNERS.items()}
    sessions["layout"] = dict(common, UPE_VIEW_STEP="layout", UPE_VIEW_LIBS=libs[TYPICAL][0])
    failed = run_all(arguments, script, logs, sessions)

    # Constraints of each mode, with all corners and their parasitics
    if not failed:
        corners = " ".join(f"{corner} {{{' '.join(libs[corner])}}}" for corner in CORNERS)
        sessions = {f"mode_{mode}": dict(common, UPE_VIEW_STEP="mode", UPE_VIEW_MODE=mode, UPE_VIEW_CORNERS=corners,
                                         UPE_VIEW_SDC=str(Path(sdc).resolve()))
                    for mode, sdc in modes.items()}
        failed = run_all(arguments, script, logs, sessions)

    # The writer names the first corner's library in set_driving_cell, which no session at another corner has.
    # Without it each corner takes its own buf_2.
    for mode in modes:
        sdc = out / f"upe_{mode}.sdc"
        if sdc.exists():
            sdc.write_text(re.sub(r"^(set_driving_cell) -library \S+ ", r"\1 ", sdc.read_text(), flags=re.M))

    shutil.copyfile(arguments.gds, out / "upe.gds")
    expected = ["upe.gds", "upe.lef", "upe.v", "upe_pwr.v"] + [f"upe_{corner}.{kind}" for corner in CORNERS
                                                              for kind in ("lib", "spef")]
    expected += [f"upe_{mode}.sdc" for mode in modes]
    missing = [name for name in expected if not (out / name).is_file() or (out / name).stat().st_size == 0]
    for name in expected:
        if name not in missing:
            print(f"{name:28} {(out / name).stat().st_size / 1e6:9.2f} MB")
    if failed or missing:
        print(f"views not written: {', '.join(missing) or 'none'}; sessions failed: {', '.join(failed) or 'none'}")
        return 1
    return 0 if check_corner_order(out) else 1


def run_all(arguments, script, logs, sessions):
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = {name: pool.submit(run_session, arguments.tool, script, logs / f"{name}.log", settings)
                   for name, settings in sessions.items()}
    failed = []
    for name, result in results.items():
        status, seconds = result.result()
        print(f"{name:28} {'done' if status == 0 else f'exit {status}':>9} {seconds:7.0f} s")
        if status != 0:
            failed.append(name)
    return failed


if __name__ == "__main__":
    sys.exit(main())
