#!/usr/bin/env python3
import argparse
import json
import re
import sys

UTILIZATION_TOLERANCE = 0.02
CHAIN_BALANCE = 0.01
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYERS = ("met4", "met5")

# Port prefixes and the edge that each must sit on.
PIN_SIDES = (
    (("link_rx_", "link_tx_", "clk", "rst_n", "ctl_rst_n"), "west"),
    (("m_axis_", "s_axis_", "ctx_req_", "ctx_rsp_"), "east"),
    (("s_axil_", "axil_clk"), "north"),
    (("scan_",), "south"),
)

# DEF orientation names of the two macro rows.
ROW_ORIENTATION = {"north": "FS", "south": "N"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orientation": place.group(4) if place else None,
        })

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        match = re.match(r"(\S+)\s+\+ NET", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "supply": "+ USE POWER" in entry or "+ USE GROUND" in entry,
            "layers": sorted(set(re.findall(r"\+ LAYER (\S+)", entry))),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })

    chains = []
    section = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            chains.append(count_chain_flops(entry))
        chains = [count for count in chains if count is not None]
    return die, components, pins, chains


def count_chain_flops(entry):
    entry = re.sub(r"\([^)]*\)", " ", entry)
    tokens = entry.split()
    if not tokens or tokens[0] != "-":
        return None
    count = 0
    listing = False
    for token, following in zip(tokens, tokens[1:] + [""]):
        if token == "+":
            listing = following in ("FLOATING", "ORDERED")
        elif listing and token not in ("FLOATING", "ORDERED"):
            count += 1
    return count


def read_chain_list(path, faults):
    chains = {}
    last = {}
    with open(path) as listing:
        rows = [line.split() for line in listing if line.strip()]
    for row in rows[1:]:
        if len(row) < 5:
            faults.append(f"unreadable chain list line: {' '.join(row)}")
            continue
        chain, order, instance = int(row[0]), int(row[1]), row[2]
        chains[chain] = chains.get(chain, 0) + 1
        if order >= last.get(chain, (-1, ""))[0]:
            last[chain] = (order, instance)
    for chain, (order, instance) in sorted(last.items()):
        if "reset_sync" in instance and "meta" in instance:
            faults.append(f"scan chain {chain} ends on the synchronizer stage {instance}")
    return [chains[chain] for chain in sorted(chains)]


def check_flops_swapped(components, faults, notes):
    plain = [part["name"] for part in components if re.match(r"sky130_fd_sc_hd__e?df", part["master"])]
    scan = [part["name"] for part in components if re.match(r"sky130_fd_sc_hd__se?df", part["master"])]
    notes.append(f"{len(scan)} scan flops, {len(plain)} plain flops")
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")


def read_make_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def pin_side(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefixes, side in PIN_SIDES:
        for prefix in prefixes:
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                return side
    return None


def check_utilization(floorplan_def, floorplan, sizes, faults, notes):
    _, components, _, _ = read_def(floorplan_def)
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({component["master"] for component in components} - set(sizes))
    if missing:
        faults.append(f"no LEF size for {missing[:5]}")
        return
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in components)
    utilization = used / core_area
    notes.append(f"utilization at floorplan {100 * utilization:.1f}% (cells, taps and macros)")
    if abs(utilization - floorplan["utilization"]) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} "
                      f"points of {100 * floorplan['utilization']:.0f}%")


def check_macros(components, floorplan, sizes, faults, notes):
    core = floorplan["core"]
    keepout = floorplan["edge_keepout_um"]
    end_keepout = floorplan.get("end_keepout_um", keepout)
    gap = floorplan["macro_gap_um"]
    middle = (core[1] + core[3]) / 2
    macros = [component for component in components if component["master"].startswith("sky130_sram_")]
    expected = {entry["instance"]: entry for entry in floorplan["macros"]}
    if len(macros) != len(expected):
        faults.append(f"{len(macros)} macros in the layout, {len(expected)} in the floorplan")
    corridor = floorplan.get("clock_corridor_um")
    if corridor is None:
        faults.append("the floorplan has no clock corridor")
    else:
        corridor = (core[1] + corridor[0], core[1] + corridor[1])

    boxes = []
    for macro in macros:
        name = macro["name"]
        if macro["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name} is {macro['status']}, not fixed")
            continue
        width, height = sizes[macro["master"]]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append((name, box))
        row = "north" if (box[1] + box[3]) / 2 > middle else "south"
        if macro["orientation"] != ROW_ORIENTATION[row]:
            faults.append(f"{name} in the {row} row has orientation {macro['orientation']}, "
                          f"not {ROW_ORIENTATION[row]}")
        if row == "south" and box[1] - core[1] < keepout - 1e-3:
            faults.append(f"{name} is {box[1] - core[1]:.2f} um from the south core edge, under {keepout}")
        if row == "north" and core[3] - box[3] < keepout - 1e-3:
            faults.append(f"{name} is {core[3] - box[3]:.2f} um from the north core edge, under {keepout}")
        if box[0] - core[0] < end_keepout - 1e-3 or core[2] - box[2] < end_keepout - 1e-3:
            faults.append(f"{name} is within {end_keepout} um of the west or east core edge")
        if corridor and box[1] < corridor[1] and corridor[0] < box[3]:
            faults.append(f"{name} enters the clock corridor ({corridor[0]:.1f} to {corridor[1]:.1f} um)")
        plan = expected.get(name)
        if plan is None:
            faults.append(f"{name} is not in the floorplan")
        elif abs(plan["x"] - box[0]) > 0.01 or abs(plan["y"] - box[1]) > 0.01:
            faults.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f}), planned at ({plan['x']:.2f}, {plan['y']:.2f})")

    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            apart_x = max(other_box[0] - box[2], box[0] - other_box[2])
            apart_y = max(other_box[1] - box[3], box[1] - other_box[3])
            if max(apart_x, apart_y) < gap - 1e-3:
                faults.append(f"{name} and {other} are {max(apart_x, apart_y):.2f} um apart, under {gap}")
    notes.append(f"{len(boxes)} macros fixed in two rows, clock corridor "
                 + (f"{corridor[0]:.1f} to {corridor[1]:.1f} um" if corridor else "missing"))


def check_pins(pins, die, faults, notes):
    wrong = []
    for pin in pins:
        if pin["supply"]:
            if not set(pin["layers"]) <= set(SUPPLY_LAYERS):
                faults.append(f"supply pin {pin['name']} on {pin['layers']}")
            continue
        if pin["x"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        if not set(pin["layers"]) <= set(SIGNAL_LAYERS):
            faults.append(f"pin {pin['name']} on {pin['layers']}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        side = expected_side(pin["name"])
        if side is None:
            faults.append(f"pin {pin['name']} has no side")
        elif pin_side(pin, die) != side:
            wrong.append(f"{pin['name']} on the {pin_side(pin, die)} edge, not {side}")
    faults.extend(wrong)
    notes.append(f"{sum(not pin['supply'] for pin in pins)} signal pins checked against their edges")


def check_settings(settings, faults, notes):
    top = settings.get("MAX_ROUTING_LAYER")
    if top not in SIGNAL_LAYERS:
        faults.append(f"MAX_ROUTING_LAYER is {top}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    for name in ("IO_PLACER_H", "IO_PLACER_V", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if settings.get(name) not in SIGNAL_LAYERS:
            faults.append(f"{name} is {settings.get(name)}")
    notes.append(f"signals routed on {settings.get('MIN_ROUTING_LAYER')} to {top}")


def check_chains(chains, wanted, faults, notes):
    if not chains:
        notes.append("scan chains not yet stitched")
        if wanted:
            faults.append(f"{wanted} scan chains wanted, none stitched")
        return
    notes.append(f"{len(chains)} scan chains of {min(chains)} to {max(chains)} flops")
    if wanted and len(chains) != wanted:
        faults.append(f"{len(chains)} scan chains, {wanted} wanted")
    if max(chains) - min(chains) > CHAIN_BALANCE * max(chains) + 1:
        faults.append(f"scan chains differ by {max(chains) - min(chains)} flops, over {100 * CHAIN_BALANCE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the generator")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed-at-floorplan", help="DEF written after the grid, for utilization")
    parser.add_argument("--chains", type=int, default=0, help="scan chains wanted; 0 reports them only")
    parser.add_argument("--chain-list", help="chain, order, instance, clock and cell of every stitched flop")
    args = parser.parse_args()

    with open(args.floorplan) as floorplan_file:
        floorplan = json.load(floorplan_file)
    sizes = read_lef_sizes(args.lef)
    die, components, pins, chains = read_def(args.def_file)
    settings = read_make_settings(args.config)

    faults = []
    notes = []
    if args.placed_at_floorplan:
        check_utilization(args.placed_at_floorplan, floorplan, sizes, faults, notes)
    check_macros(components, floorplan, sizes, faults, notes)
    check_pins(pins, die, faults, notes)
    check_settings(settings, faults, notes)
    if args.chain_list:
        chains = read_chain_list(args.chain_list, faults)
        check_flops_swapped(components, faults, notes)
    check_chains(chains, args.chains, faults, notes)

    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
