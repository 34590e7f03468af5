#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005

UTILIZATION = 0.45
ASPECT = 4.0
DIE_MARGIN = (22 * SITE_WIDTH, 4 * ROW_HEIGHT)
TAP_WIDTH = 0.46
TAP_DISTANCE = 14.0

# MACRO ROWS
EDGE_KEEPOUT = 40.0  # macro to the north or south core edge, room for port 0 wiring and tapped rows
END_KEEPOUT = 40.0  # buffer row to the east core edge
MACRO_GAP = 60.0  # between neighbours in a row, which carries port 0 wiring to the edge strip
# The gap west of lookup column 3 also holds the foot of the slots, whose write-back climbs it to port 0.
LOOKUP_GAPS = (40.0, 140.0)
WEST_BAND = 250.0  # link registers, receive and header decode

# Top edges of the SRAMs sit this far above a multiple of the grid pitch, where their pins routed cleanly.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8

# Instance patterns, west to east. A wrapper may stand alone or in a generate loop. The lookup macros stand in
# two rows around the stream core, north mirrored, so that port 1 of every macro faces the channel between
# them, and the tall stream tables face context macros. The packet buffers stand in one north row up to the
# east end, so that the buffer control and everything that passes it have the full height below them.
LOOKUP_NORTH = (r"stream_table_out", r"context(_0|\[0\])", r"context(_1|\[1\])")
LOOKUP_SOUTH = (r"context(_2|\[2\])", r"stream_table_in", r"context(_3|\[3\])")
BUFFER_ROW = (r"packet(_0|\[0\])", r"packet(_1|\[1\])", r"packet(_2|\[2\])", r"packet(_3|\[3\])")

# CLOCK CORRIDOR
# A macro-free band about the centre line of the whole strip, kept for the clock trunk.
CORRIDOR_HEIGHT = 100.0
CORRIDOR_MARGIN = 20.0  # least distance from the corridor to a macro

# ROUTING CAPACITY
# Horizontal tracks per um of height once the rails and the router's layer adjustments are taken off.
MET1_PITCH = 0.34
MET3_PITCH = 0.68
MET1_FREE = 6 / 8  # two of the eight tracks in a row lie next to the rails
MET1_ADJUSTMENT = 0.3
MET3_ADJUSTMENT = 0.1


def snap(value, step, origin=0.0, up=False):
    count = (value - origin) / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(origin + count * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_instances(netlist):
    text = pathlib.Path(netlist).read_text()
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    return [(match.group(1), match.group(2).lstrip("\\")) for match in pattern.finditer(text)]


def find_macro(macros, key):
    found = [name for name in macros if re.search(rf"{key}(?!\d)", name) and re.search(r"[./]u_macro$", name)]
    if len(found) != 1:
        raise SystemExit(f"expected one macro instance for {key}, found {found}")
    return found[0]


def place_row(macros, sizes, keys, x_start, y_of, orientation):
    placed = []
    x = x_start
    for key in keys:
        name = find_macro(macros, key)
        width, height = sizes[macros[name]]
        placed.append({"key": key, "instance": name, "master": macros[name], "x": snap(x, GRID),
                       "y": y_of(height), "width": width, "height": height, "orientation": orientation})
        x = snap(x + width + MACRO_GAP, SITE_WIDTH, up=True)
    return placed


def row_width(macros, sizes, keys):
    widths = [sizes[macros[find_macro(macros, key)]][0] for key in keys]
    return sum(widths) + MACRO_GAP * (len(widths) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, in place of the netlist's")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.tcl and floorplan.json")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    macros = {name: master for master, name in instances if master.startswith("sky130_sram_")}
    cells = [master for master, _ in instances if not master.startswith("sky130_sram_")]
    missing = sorted({master for master in cells if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {missing}")

    # CORE SIZE
    netlist_cell_area = sum(sizes[master][0] * sizes[master][1] for master in cells)
    cell_area = args.cell_area if args.cell_area else netlist_cell_area
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in macros.values())
    # The taps stand in a checkerboard, so each row holds one every two tap distances.
    tap_share = TAP_WIDTH / (2 * TAP_DISTANCE)
    core_area = (cell_area + macro_area * (1 - tap_share)) / (UTILIZATION - tap_share)
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH, up=True)
    core_height = snap(core_area / core_width, ROW_HEIGHT, up=True)

    core_lx, core_ly = DIE_MARGIN
    core_ux = round(core_lx + core_width, 4)
    core_uy = round(core_ly + core_height, 4)
    die = (0.0, 0.0, round(core_ux + DIE_MARGIN[0], 4), round(core_uy + DIE_MARGIN[1], 4))

    # MACRO PLACEMENT
    def south_y(height):
        top = snap(core_ly + EDGE_KEEPOUT + height - TOP_EDGE_OFFSET, TOP_EDGE_PITCH, up=True) + TOP_EDGE_OFFSET
        return round(top - height, 4)

    def north_y(height):
        top = snap(core_uy - EDGE_KEEPOUT - TOP_EDGE_OFFSET, TOP_EDGE_PITCH) + TOP_EDGE_OFFSET
        return round(top - height, 4)

    lookup_x = snap(core_lx + WEST_BAND, SITE_WIDTH, up=True)
    buffer_x = snap(core_ux - END_KEEPOUT - row_width(macros, sizes, BUFFER_ROW), SITE_WIDTH)

    # Columns line up across the channel, so each column takes the wider of its two macros.
    placed = []
    x = lookup_x
    for column, (north, south) in enumerate(zip(LOOKUP_NORTH, LOOKUP_SOUTH)):
        placed += place_row(macros, sizes, [north], x, north_y, "MX")
        placed += place_row(macros, sizes, [south], x, south_y, "R0")
        width = max(sizes[macros[find_macro(macros, key)]][0] for key in (north, south))
        lookup_end = x + width
        if column < len(LOOKUP_GAPS):
            x = snap(lookup_end + LOOKUP_GAPS[column], SITE_WIDTH, up=True)

    # Each macro of the buffer row starts on a site, so the row may grow by a few sites and is moved back.
    buffer_row = place_row(macros, sizes, BUFFER_ROW, buffer_x, north_y, "MX")
    excess = buffer_row[-1]["x"] + buffer_row[-1]["width"] - (core_ux - END_KEEPOUT)
    if excess > 0:
        buffer_row = place_row(macros, sizes, BUFFER_ROW, buffer_x - snap(excess, SITE_WIDTH, up=True), north_y, "MX")
    placed += buffer_row

    unplaced = sorted(set(macros) - {entry["instance"] for entry in placed})
    if unplaced:
        raise SystemExit(f"macros without a place: {unplaced}")
    if lookup_end + MACRO_GAP > buffer_x:
        raise SystemExit(f"the macro rows do not fit a core of {core_width} x {core_height} um")

    # Corridor in core coordinates, centred between the core's south and north edges.
    south_top = max(entry["y"] + entry["height"] for entry in placed if entry["orientation"] == "R0")
    north_bottom = min(entry["y"] for entry in placed if entry["orientation"] == "MX")
    corridor = (round(core_height / 2 - CORRIDOR_HEIGHT / 2, 3), round(core_height / 2 + CORRIDOR_HEIGHT / 2, 3))
    if corridor[0] + core_ly - CORRIDOR_MARGIN < south_top or corridor[1] + core_ly + CORRIDOR_MARGIN > north_bottom:
        raise SystemExit(f"no macro-free clock corridor at {corridor} um between {south_top} and {north_bottom}")

    # CUTS
    # One vertical cut through the middle of each macro column. Every horizontal wire that passes it runs on met1 or
    # met3 in one of the spans that no macro covers.
    tracks_per_um = (MET1_FREE / MET1_PITCH * (1 - MET1_ADJUSTMENT) + 1 / MET3_PITCH * (1 - MET3_ADJUSTMENT))
    cuts = []
    for entry in sorted(placed, key=lambda entry: entry["x"]):
        x = round(entry["x"] + entry["width"] / 2, 3)
        if any(entry["x"] < cut["x"] < entry["x"] + entry["width"] for cut in cuts):
            continue
        covers = sorted((macro["y"], macro["y"] + macro["height"]) for macro in placed
                        if macro["x"] < x < macro["x"] + macro["width"])
        spans = []
        low = core_ly
        for bottom, top in covers:
            spans.append((round(low, 3), round(bottom, 3)))
            low = top
        spans.append((round(low, 3), round(core_uy, 3)))
        cuts.append({"name": entry["instance"].split(".")[-2], "x": x,
                     "macros": [macro["instance"] for macro in placed if macro["x"] < x < macro["x"] + macro["width"]],
                     "spans": spans, "tracks": [int((top - bottom) * tracks_per_um) for bottom, top in spans]})

    # OUTPUT
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core = (core_lx, core_ly, core_ux, core_uy)
    summary = {
        "die": die,
        "core": core,
        "cell_area_um2": round(cell_area, 1),
        "netlist_cell_area_um2": round(netlist_cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": UTILIZATION,
        "edge_keepout_um": EDGE_KEEPOUT,
        "end_keepout_um": END_KEEPOUT,
        "macro_gap_um": min(MACRO_GAP, *LOOKUP_GAPS),
        "clock_corridor_um": list(corridor),
        "tracks_per_um": round(tracks_per_um, 4),
        "macros": placed,
        "cuts": cuts,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")
    lines = [f"{{{entry['instance']} {entry['x']:.3f} {entry['y']:.3f} {entry['orientation']}}}" for entry in placed]
    (out / "floorplan.tcl").write_text("set macro_places {\n  " + "\n  ".join(lines) + "\n}\n")

    print(f"core {core_width:.2f} x {core_height:.2f} um, cells {cell_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2, {len(placed)} macros placed, clock corridor {corridor[0]:.1f} to "
          f"{corridor[1]:.1f} um")
    for cut in cuts:
        print(f"cut {cut['name']:18s} x {cut['x']:8.1f}  spans " +
              ", ".join(f"{bottom:.1f}-{top:.1f}" for bottom, top in cut["spans"]) + f"  tracks {cut['tracks']}")


if __name__ == "__main__":
    main()
