"""Joins the synthesized patch of the functional ECO to the kit-update ECO's reference netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

PREFIX = "eco2_"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# PATCH NETLIST
def read_patch(text, module):
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {module} in the patch netlist")
    body = match.group(2)
    inputs = set(re.findall(r"^\s*input\s+(\S+)\s*;", body, re.M))
    outputs = set(re.findall(r"^\s*output\s+(\S+)\s*;", body, re.M))
    wires = [plain(name) for name in re.findall(r"^\s*wire\s+(\\\S+\s|\S+)\s*;", body, re.M)]
    if re.search(r"^\s*(assign|input\s*\[|output\s*\[|wire\s*\[)", body, re.M):
        fail("the patch netlist holds assignments or buses, which the join does not take")
    cells = []
    for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
        kind, name, pins = cell.groups()
        if kind in ("input", "output", "wire"):
            continue
        cells.append((kind, plain(name), re.findall(r"\.(\w+)\((\\\S+\s|[^)\s]+)\s*\)", pins)))
    return inputs, outputs, wires, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="reference netlist of the kit-update ECO")
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--map", required=True, help="gated pins, as the patch's generator wrote them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="the first gate reads another pin's old value")
    args = parser.parse_args()

    gates = json.loads(Path(args.map).read_text())
    inputs, outputs, wires, cells = read_patch(Path(args.patch).read_text(), gates["module"])
    base = Path(args.base).read_text()
    top = re.search(r"\bmodule\s+upe\s*\((.*?)\);", base, re.S)
    end = base.rfind("endmodule")
    if not top or end < 0 or base.count("endmodule") != 1:
        fail("the base netlist must hold the flat module upe alone")
    head, body = base[:top.end()], base[top.end():end]
    top_ports = {port.strip() for port in top.group(1).split(",")}

    if re.search(rf"[\s\\(]{PREFIX}", body):
        fail(f"the base netlist already uses names beginning with {PREFIX}")

    # PORTS OF THE PATCH
    nets = {}
    for role in ("clk", "reset"):
        port = gates["ports"][role]
        if port not in top_ports or port not in inputs:
            fail(f"{port} is not an input of both the block and the patch")
        nets[port] = port
    for gate in gates["gates"]:
        if gate["old"] not in inputs or gate["new"] not in outputs:
            fail(f"the patch netlist has no ports {gate['old']}, {gate['new']}")
        instance = re.escape(escaped(gate["instance"]))
        found = list(re.finditer(rf"\n  sky130_sram_\w+ {instance}\s*\((.*?)\);", body, re.S))
        if len(found) != 1:
            fail(f"macro {gate['instance']} found {len(found)} times in the base netlist")
        pin = re.search(rf"\.{gate['pin']}\((\\\S+\s|[^)\s]+)\s*\)", found[0].group(1))
        if not pin or "'" in pin.group(1):
            fail(f"{gate['instance']}.{gate['pin']} has no net in the base netlist")
        nets[gate["old"]] = plain(pin.group(1))
        nets[gate["new"]] = f"{PREFIX}{gate['new']}"
        start = found[0].start(1) + pin.start()
        stop = found[0].start(1) + pin.end()
        body = body[:start] + f".{gate['pin']}({nets[gate['new']]})" + body[stop:]
    if args.bad:
        first = gates["gates"][0]
        other = next((gate for gate in gates["gates"] if nets[gate["old"]] != nets[first["old"]]), None)
        if other is None:
            fail("every gated pin has the same old net")
        print(f"bad copy: the gate of {first['instance']}.{first['pin']} reads the old net of "
              f"{other['instance']}.{other['pin']}")
        nets[first["old"]] = nets[other["old"]]
    if set(nets) != inputs | outputs:
        fail(f"patch ports left unjoined: {sorted((inputs | outputs) - set(nets))}")

    # INTERNAL NETS AND CELLS
    # Registers keep the names of the patched RTL, so that both checks pair them with the layout's flops. Other
    # names take a prefix that the base netlist does not use.
    for wire in wires:
        if wire not in nets:
            nets[wire] = wire if wire.startswith(f"{gates['ports']['unit']}.") else f"{PREFIX}{wire}"
    names = set(re.findall(r"^\s*\w+\s+(\\\S+\s|\w+)\s*\(", body, re.M))
    lines = [f"  wire {escaped(nets[gate['new']])};" for gate in gates["gates"]]
    lines += [f"  wire {escaped(nets[wire])};" for wire in wires if nets[wire] not in top_ports]
    added = 0
    for kind, name, pins in cells:
        if not name.startswith(f"{gates['ports']['unit']}."):
            name = f"{PREFIX}{name}"
        if escaped(name) in names:
            fail(f"cell {name} is in the base netlist already")
        joined = []
        for pin, net in pins:
            net = plain(net)
            if net not in nets:
                fail(f"net {net} of cell {name} is not declared in the patch netlist")
            joined.append(f"    .{pin}({escaped(nets[net])})")
        lines.append(f"  {kind} {escaped(name)} (\n" + ",\n".join(joined) + "\n  );")
        added += 1

    # Nets are declared with the ports, ahead of their first use.
    declarations = list(re.finditer(r"^\s*(input|output)\b[^;]*;\n", body, re.M))
    if not declarations:
        fail("the base netlist declares no ports")
    split = declarations[-1].end()
    wire_lines = [line for line in lines if line.startswith("  wire ")]
    cell_lines = [line for line in lines if not line.startswith("  wire ")]
    body = body[:split] + "\n".join(wire_lines) + "\n" + body[split:]
    text = head + body + "\n".join(cell_lines) + "\n" + base[end:]
    Path(args.out).write_text(text)
    print(f"joined {added} cells and {len(gates['gates'])} gated macro pins to the base netlist")


if __name__ == "__main__":
    main()
