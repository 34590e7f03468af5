#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

FACTOR = Decimal("1.15")
SCALED_LAYERS = ("met1", "met2", "met3", "met4")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
RC_CORNERS = ("min", "nom", "max")
PREFIX = "sky130_fd_sc_hd__"


# BANNED CELLS
def inputs_in_name(groups):
    return sum(int(digit) for digit in groups if digit.isdigit())


def four_input(pattern):
    def rule(name):
        match = re.fullmatch(pattern, name)
        return bool(match) and inputs_in_name(match[1]) == 4
    return rule


BANNED = [
    ("drive-strength-1 scan flops", lambda name: bool(re.fullmatch(r"se?df\w+_1", name))),
    ("dlygate4sd1 delay cell", lambda name: bool(re.fullmatch(r"dlygate4sd1_\d+", name))),
    ("four-input AND-OR-invert", four_input(r"a([\db]+)oi_\d+")),
    ("four-input OR-AND-invert", four_input(r"o([\db]+)ai_\d+")),
]

# The families whose input count the names give, held against the Liberty pins. Scan flops are likewise held
# against the Liberty's test_cell groups.
GATE_FAMILY = re.compile(r"(?:a([\db]+)oi|o([\db]+)ai)_\d+")


def banned_rule(cell):
    stem = cell.removeprefix(PREFIX)
    if cell.startswith(PREFIX):
        for title, rule in BANNED:
            if rule(stem):
                return title
    return None


# LIBERTY GROUPS
CELL_START = re.compile(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', re.M)
PIN_START = re.compile(r'\bpin\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
TRAILING_SPACE = re.compile(r"[ \t]*\n(?:[ \t]*\n)?")


def group_end(text, brace):
    depth = 0
    for token in TOKEN.finditer(text, brace):
        if token[0] == "{":
            depth += 1
        elif token[0] == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise ValueError(f"unclosed group at offset {brace}")


def liberty_cells(text):
    """{name: (start of line, end of group)} in file order."""
    cells = {}
    position = 0
    while match := CELL_START.search(text, position):
        end = group_end(text, match.end() - 1)
        if match[1] in cells:
            raise ValueError(f"cell {match[1]} is defined twice")
        cells[match[1]] = (match.start(), end)
        position = end
    return cells


def input_pins(group):
    count = 0
    position = 0
    while match := PIN_START.search(group, position):
        end = group_end(group, match.end() - 1)
        body = group[match.end():end]
        if re.search(r'^\s*direction\s*:\s*"?input"?\s*;', body, re.M):
            count += 1
        position = end
    return count


def query_banned(text, cells, where):
    banned = {}
    scan_rule = BANNED[0][1]
    for name, (start, end) in cells.items():
        title = banned_rule(name)
        stem = name.removeprefix(PREFIX)
        family = GATE_FAMILY.fullmatch(stem)
        if family:
            named = inputs_in_name(family[1] or family[2])
            pins = input_pins(text[start:end])
            if named != pins:
                raise ValueError(f"{where}: {name} has {pins} input pins, its name says {named}")
        scan = bool(re.search(r"\btest_cell\s*\(", text[start:end]))
        if (scan and stem.endswith("_1")) != scan_rule(stem):
            raise ValueError(f"{where}: the scan flop rule and the cell's test_cell group disagree on {name}")
        if title:
            banned[name] = title
    return banned


def strip_liberty(source, target):
    text = source.read_text()
    cells = liberty_cells(text)
    banned = query_banned(text, cells, source.name)
    kept = []
    position = 0
    for name, (start, end) in cells.items():
        if name in banned:
            kept.append(text[position:start])
            spacing = TRAILING_SPACE.match(text, end)
            position = spacing.end() if spacing else end
    kept.append(text[position:])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(kept))
    return banned


# NUMBERS
def scaled(value):
    product = (Decimal(value) * FACTOR).normalize()
    return "0" if product == 0 else format(product, "e")


def is_scaled(before, after):
    return Decimal(after) == Decimal(before) * FACTOR


# TECHNOLOGY LEF
LEF_LAYER = re.compile(r"^LAYER\s+(\S+)\s*$")
LEF_CAPACITANCE = re.compile(r"^(\s*(?:EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(\S+)(\s*;.*)$")


def lef_lines(text):
    """(line, layer or None) for every line."""
    layer = None
    for line in text.splitlines(keepends=True):
        if match := LEF_LAYER.match(line):
            layer = match[1]
        elif layer and re.match(rf"^END\s+{re.escape(layer)}\s*$", line):
            yield line, layer
            layer = None
            continue
        yield line, layer


def routing_layers(text):
    """Routing layer names in order, with their minimum widths."""
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            layers.append((name, Decimal(width[1])))
    return layers


def update_lef(source, target):
    out = []
    for line, layer in lef_lines(source.read_text()):
        match = LEF_CAPACITANCE.match(line)
        if match and layer in SCALED_LAYERS:
            line = f"{match[1]}{scaled(match[2])}{match[3]}" + ("\n" if line.endswith("\n") else "")
        out.append(line)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(out))


# LAYER RC SETTINGS
def option_value(line, option):
    for match in re.finditer(rf"(?<=\s){re.escape(option)}\s+(\S+)", line):
        return match
    return None


def update_set_rc(source, target):
    out = []
    for line in source.read_text().splitlines(keepends=True):
        command = line.split()[0] if line.split() else ""
        capacitance = option_value(line, "-capacitance")
        if command == "set_wire_rc" and capacitance:
            raise ValueError("set_wire_rc gives its own capacitance, which names no layer to scale")
        layer = option_value(line, "-layer")
        if command == "set_layer_rc" and capacitance and layer and layer[1] in SCALED_LAYERS:
            line = line[:capacitance.start(1)] + scaled(capacitance[1]) + line[capacitance.end(1):]
        out.append(line)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(out))


# EXTRACTION RULES
# A table is "Metal N KIND ..." where N counts routing layers from li1, so met1 is Metal 2. The wire of the
# table lies on layer N. Rows are distance, coupling, fringe and resistance; the resistance tables (RESOVER)
# hold two distances in place of the capacitances.
RC_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+(?: UNDER \d+)?\s*$")
RC_HEADING = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
RC_ROW = re.compile(r"^(\S+) (\S+) (\S+) (\S+)\s*$")


def rc_lines(text, layers):
    """(line, scaled table or None) for every line. Fails on any line that it can't place."""
    count = re.search(r"^LayerCount (\d+)\s*$", text, re.M)
    if not count or int(count[1]) != len(layers):
        raise ValueError(f"the rules count {count and count[1]} layers, the technology LEF {len(layers)} routing layers")
    table = None
    in_rows = False
    for line in text.splitlines(keepends=True):
        if match := RC_TABLE.match(line):
            wire, kind = layers[int(match[1]) - 1][0], match[2]
            table = (wire, kind) if wire in SCALED_LAYERS and kind != "RESOVER" else None
        elif RC_HEADING.match(line):
            table = None
        elif line.startswith("DIST count"):
            in_rows = True
        elif line.startswith("END DIST"):
            in_rows = False
        elif in_rows:
            if not RC_ROW.match(line):
                raise ValueError(f"unexpected row {line.strip()!r}")
            yield line, table
            continue
        elif line.startswith("Metal"):
            raise ValueError(f"unknown table {line.strip()!r}")
        yield line, None


def check_rc_widths(text, layers):
    for number, width in re.findall(r"^Metal (\d+) \w+\nWIDTH Table \d+ entries:[ \t]+(\S+)", text, re.M):
        name, lef_width = layers[int(number) - 1]
        if Decimal(width) != lef_width:
            raise ValueError(f"Metal {number} has width {width}, {name} in the technology LEF {lef_width}")


def update_rc(source, target, layers):
    text = source.read_text()
    check_rc_widths(text, layers)
    out = []
    for line, table in rc_lines(text, layers):
        if table:
            distance, coupling, fringe, resistance = RC_ROW.match(line).groups()
            line = f"{distance} {scaled(coupling)} {scaled(fringe)} {resistance}\n"
        out.append(line)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(out))


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, good, message):
        print(("PASS " if good else "FAIL ") + message)
        self.failed += not good
        return good


def check_liberty(report, source, target, banned_names):
    kit_text, out_text = source.read_text(), target.read_text()
    kit_cells, out_cells = liberty_cells(kit_text), liberty_cells(out_text)
    left = sorted(name for name in out_cells if banned_rule(name))
    report.item(not left, f"{target.name}: no banned cell left" + (f" ({', '.join(left)})" if left else ""))
    missing = sorted(name for name in banned_names if name not in kit_cells)
    report.item(not missing, f"{source.name} of the kit holds every banned cell"
                + (f" (not {', '.join(missing)})" if missing else ""))
    lost = sorted(name for name in kit_cells if name not in out_cells and not banned_rule(name))
    report.item(not lost, f"{target.name}: every other cell kept" + (f" (lost {', '.join(lost)})" if lost else ""))
    changed = sorted(name for name, (start, end) in out_cells.items() if name in kit_cells
                     and out_text[start:end] != kit_text[kit_cells[name][0]:kit_cells[name][1]])
    first = min((start for start, _ in out_cells.values()), default=len(out_text))
    kit_first = min((start for start, _ in kit_cells.values()), default=len(kit_text))
    changed += ["library header"] if out_text[:first] != kit_text[:kit_first] else []
    report.item(not changed, f"{target.name}: kept cells equal the kit's" + (f" ({', '.join(changed[:5])})" if changed else ""))


def check_lef(report, source, target):
    kit_lines, out_lines = list(lef_lines(source.read_text())), list(lef_lines(target.read_text()))
    if not report.item(len(kit_lines) == len(out_lines), f"{target.name}: same lines as the kit's"):
        return
    scaled_count, wrong = 0, []
    for (kit_line, layer), (out_line, _) in zip(kit_lines, out_lines):
        kit_match, out_match = LEF_CAPACITANCE.match(kit_line), LEF_CAPACITANCE.match(out_line)
        if kit_match and out_match and layer in SCALED_LAYERS:
            good = is_scaled(kit_match[2], out_match[2]) and kit_match[1] == out_match[1]
            scaled_count += good
            wrong += [] if good else [f"{layer} {kit_match[1].strip()} {kit_match[2]} -> {out_match[2]}"]
        elif kit_line != out_line:
            wrong.append(f"{layer or 'outside layers'}: {out_line.strip()}")
    expected = 2 * len(SCALED_LAYERS)
    report.item(not wrong and scaled_count == expected,
                f"{target.name}: {scaled_count} of {expected} met1-met4 capacitances scaled by {FACTOR}, other lines "
                f"unchanged" + (f" ({'; '.join(wrong[:4])})" if wrong else ""))


def check_set_rc(report, source, target):
    kit_lines, out_lines = source.read_text().splitlines(), target.read_text().splitlines()
    if not report.item(len(kit_lines) == len(out_lines), f"{target.name}: same lines as the kit's"):
        return
    layers_scaled, wrong = set(), []
    for kit_line, out_line in zip(kit_lines, out_lines):
        layer = option_value(kit_line, "-layer")
        kit_value, out_value = option_value(kit_line, "-capacitance"), option_value(out_line, "-capacitance")
        if kit_line.startswith("set_layer_rc") and layer and layer[1] in SCALED_LAYERS and kit_value and out_value:
            same_rest = kit_line[:kit_value.start(1)] + kit_line[kit_value.end(1):] == \
                out_line[:out_value.start(1)] + out_line[out_value.end(1):]
            if is_scaled(kit_value[1], out_value[1]) and same_rest:
                layers_scaled.add(layer[1])
            else:
                wrong.append(f"{layer[1]} {kit_value[1]} -> {out_value[1]}")
        elif kit_line != out_line:
            wrong.append(out_line.strip())
    report.item(not wrong and layers_scaled == set(SCALED_LAYERS),
                f"{target.name}: capacitance of {', '.join(sorted(layers_scaled)) or 'no layer'} scaled by {FACTOR}, "
                f"other lines unchanged" + (f" ({'; '.join(wrong[:4])})" if wrong else ""))


def check_rc(report, source, target, layers):
    kit_lines = list(rc_lines(source.read_text(), layers))
    out_lines = list(rc_lines(target.read_text(), layers))
    if not report.item(len(kit_lines) == len(out_lines), f"{target.name}: same lines as the kit's"):
        return
    values, tables, wrong = 0, set(), []
    for number, ((kit_line, table), (out_line, _)) in enumerate(zip(kit_lines, out_lines), 1):
        if table:
            kit_row, out_row = RC_ROW.match(kit_line).groups(), RC_ROW.match(out_line).groups()
            good = Decimal(kit_row[0]) == Decimal(out_row[0]) and Decimal(kit_row[3]) == Decimal(out_row[3]) \
                and is_scaled(kit_row[1], out_row[1]) and is_scaled(kit_row[2], out_row[2])
            values += 2 * good
            tables.add(table[0])
            wrong += [] if good else [f"line {number} {kit_line.strip()} -> {out_line.strip()}"]
        elif kit_line.split() != out_line.split():
            wrong.append(f"line {number} {out_line.strip()}")
    report.item(not wrong and tables == set(SCALED_LAYERS),
                f"{target.name}: {values} coupling and fringe values of {', '.join(sorted(tables))} wires scaled by "
                f"{FACTOR}, other lines unchanged" + (f" ({'; '.join(wrong[:3])})" if wrong else ""))


# VIEWS
def views(arguments):
    kit_libs = Path(arguments.pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    rules = Path(arguments.pdk_root) / "sky130A/libs.tech/openlane"
    platform = Path(arguments.platform)
    out = Path(arguments.out)
    found = [(kit_libs / f"{PREFIX}{corner}.lib", out / "lib" / f"{PREFIX}{corner}.lib") for corner in CORNERS]
    found += [(platform / "lef/sky130_fd_sc_hd.tlef", out / "lef/sky130_fd_sc_hd.tlef")]
    found += [(platform / "setRC.tcl", out / "setRC.tcl")]
    found += [(rules / f"rules.openrcx.sky130A.{rc}.calibre", out / f"rcx/rules.openrcx.sky130A.{rc}.calibre")
              for rc in RC_CORNERS]
    return found


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to the installed kit, or check views made so.")
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--platform", required=True, help="the flow's sky130hd platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-only", action="store_true", help="check the views in --out without writing them")
    arguments = parser.parse_args()
    pairs = views(arguments)
    libs, (lef, set_rc), rcx = pairs[:3], pairs[3:5], pairs[5:]
    layers = routing_layers(lef[0].read_text())
    dont_use = Path(arguments.out) / "dont_use.txt"

    # Banned cells by query
    found = {}
    for source, target in libs:
        if arguments.check_only:
            text = source.read_text()
            found[source] = query_banned(text, liberty_cells(text), source.name)
        else:
            found[source] = strip_liberty(source, target)
    names = sorted(set().union(*found.values()))
    if not arguments.check_only:
        dont_use.write_text("".join(f"{name}\n" for name in names))

    print(f"{'rule':30} " + " ".join(f"{corner:>13}" for corner in CORNERS) + "  cells")
    for title, _ in BANNED:
        counts = [sum(rule == title for rule in found[source].values()) for source, _ in libs]
        members = sorted({name.removeprefix(PREFIX) for banned in found.values() for name, rule in banned.items()
                          if rule == title})
        print(f"{title:30} " + " ".join(f"{count:>13}" for count in counts) + "  " + " ".join(members))
    print(f"{'total':30} " + " ".join(f"{len(found[source]):>13}" for source, _ in libs))

    if not arguments.check_only:
        update_lef(*lef)
        update_set_rc(*set_rc)
        for source, target in rcx:
            update_rc(source, target, layers)

    # Checks
    report = Report()
    empty = [title for title, _ in BANNED if not any(title in banned.values() for banned in found.values())]
    report.item(not empty, "every rule finds a cell in the kit" + (f" (none for {', '.join(empty)})" if empty else ""))
    listed = dont_use.read_text().split() if dont_use.exists() else []
    report.item(listed == names, f"{dont_use.name} lists the {len(names)} banned cells")
    for source, target in libs:
        check_liberty(report, source, target, names)
    check_lef(report, *lef)
    check_set_rc(report, *set_rc)
    for source, target in rcx:
        check_rc(report, source, target, layers)
    print(f"kit update check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        # A check that can't run must not pass for the bad case's expected failure.
        print(f"ERROR {error}")
        sys.exit(2)
