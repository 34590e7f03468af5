"""Writes the changed logic of the functional ECO as one module, from the locked and the patched RTL."""

import argparse
import json
import re
import sys
from pathlib import Path

MACRO_PREFIX = "sky130_sram_"
HOLD_MODULE = "upe_sram_hold"
TOP = "upe"
PATCH_MODULE = "upe_eco2_patch"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# VERILOG READING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules(text):
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", strip_comments(text), re.S):
        found[match.group(1)] = match.group(2)
    return found


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def connections(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        end = closing(text, match.end() - 1)
        pins[match.group(1)] = " ".join(text[match.end():end].split())
    return pins


def instances(body, known):
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\(", body, re.M):
        kind, name = match.groups()
        if kind not in known and not kind.startswith(MACRO_PREFIX):
            continue
        end = closing(body, match.end() - 1)
        found.append((kind, name, connections(body[match.end():end])))
    return found


def input_ports(body):
    header = body[:body.find(");")]
    return set(re.findall(r"\binput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))


def read_design(folder):
    design = {}
    for path in sorted(Path(folder).glob("*.sv")):
        design.update(modules(path.read_text()))
    return design


# CHANGED PINS
def gated_pins(locked, patched, name):
    """Macro pins whose patched expression is the locked one ORed with the new hold input."""
    added = input_ports(patched[name]) - input_ports(locked[name])
    if len(added) != 1:
        fail(f"{name}: expected one new input, found {sorted(added)}")
    hold = added.pop()
    old_macros = {inst: pins for kind, inst, pins in instances(locked[name], locked) if kind.startswith(MACRO_PREFIX)}
    new_macros = {inst: pins for kind, inst, pins in instances(patched[name], patched) if kind.startswith(MACRO_PREFIX)}
    if not new_macros or old_macros.keys() != new_macros.keys():
        fail(f"{name}: macro instances differ or are missing")
    gated = []
    for inst, pins in new_macros.items():
        for pin, expression in pins.items():
            old = old_macros[inst].get(pin)
            if old is None:
                fail(f"{name}.{inst}: pin {pin} is new")
            if expression == old:
                continue
            if expression != f"{old} | {hold}":
                fail(f"{name}.{inst}.{pin}: '{expression}' is not '{old} | {hold}'")
            gated.append((inst, pin))
    if not gated:
        fail(f"{name}: no gated macro pin")
    return hold, gated


def hold_paths(patched, module, net, path, wrappers):
    """Instance paths of the wrappers that the hold net of this module reaches, through the ports on the way."""
    found = []
    for kind, inst, pins in instances(patched[module], patched):
        for port, expression in pins.items():
            if expression != net:
                continue
            if kind in wrappers and port == wrappers[kind][0]:
                found.append((f"{path}{inst}", kind))
            elif kind in patched and kind not in wrappers and kind != HOLD_MODULE:
                found += hold_paths(patched, kind, port, f"{path}{inst}.", wrappers)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--locked", required=True, help="folder of the locked RTL")
    parser.add_argument("--patched", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True, help="generated module")
    parser.add_argument("--map", required=True, help="JSON list of the gated macro pins")
    args = parser.parse_args()

    locked = read_design(args.locked)
    patched = read_design(args.patched)
    if HOLD_MODULE not in patched or HOLD_MODULE in locked:
        fail(f"the patched copy must add {HOLD_MODULE}")

    # The wrappers are the changed modules that hold a macro.
    wrappers = {}
    for name in sorted(patched):
        if name in locked and patched[name] != locked[name]:
            if any(kind.startswith(MACRO_PREFIX) for kind, _, _ in instances(patched[name], patched)):
                wrappers[name] = gated_pins(locked, patched, name)
    if not wrappers:
        fail("no changed SRAM wrapper")

    # The hold unit sits in the top, on top-level inputs, and its output is the net to follow.
    units = [(inst, pins) for kind, inst, pins in instances(patched[TOP], patched) if kind == HOLD_MODULE]
    if len(units) != 1:
        fail(f"expected one {HOLD_MODULE} in {TOP}, found {len(units)}")
    unit, unit_pins = units[0]
    top_inputs = input_ports(patched[TOP])
    for port in ("clk", "rst_in_n"):
        if unit_pins.get(port) not in top_inputs:
            fail(f"{unit}.{port} is not on an input of {TOP}")
    hold_net = unit_pins.get("hold")
    if not hold_net:
        fail(f"{unit}.hold is not connected")

    paths = hold_paths(patched, TOP, hold_net, "", wrappers)
    if not paths:
        fail(f"{hold_net} reaches no wrapper")
    for name in wrappers:
        if name not in {kind for _, kind in paths}:
            fail(f"{hold_net} does not reach {name}")

    # One gate a macro pin, old value ORed with the hold.
    gates = []
    for path, kind in sorted(paths):
        for inst, pin in wrappers[kind][1]:
            port = f"{path}.{inst}.{pin}".replace(".", "_")
            gates.append({"instance": f"{path}.{inst}", "pin": pin, "old": f"{port}_old", "new": port})

    lines = [f"// Changed logic of the functional ECO, written by scripts/eco2_patch_rtl.py from the patched RTL.",
             f"module {PATCH_MODULE} (",
             f"  input  logic {unit_pins['clk']},",
             f"  input  logic {unit_pins['rst_in_n']},"]
    lines += [f"  input  logic {gate['old']}," for gate in gates]
    lines += [f"  output logic {gate['new']}," for gate in gates]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", f"  logic {hold_net};", "",
              f"  {HOLD_MODULE} {unit} (",
              f"    .clk      ({unit_pins['clk']}),",
              f"    .rst_in_n ({unit_pins['rst_in_n']}),",
              f"    .hold     ({hold_net})",
              "  );", ""]
    lines += [f"  assign {gate['new']} = {gate['old']} | {hold_net};" for gate in gates]
    lines += ["", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))

    ports = {"clk": unit_pins["clk"], "reset": unit_pins["rst_in_n"], "unit": unit}
    Path(args.map).write_text(json.dumps({"module": PATCH_MODULE, "ports": ports, "gates": gates}, indent=1) + "\n")
    print(f"{len(gates)} gated pins of {len(paths)} macros in {len(wrappers)} wrappers, hold unit {unit}")


if __name__ == "__main__":
    main()
