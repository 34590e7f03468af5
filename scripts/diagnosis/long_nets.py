#!/usr/bin/env python3
import argparse
import csv
import math
import re
import statistics
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def plain(name):
    return name.replace("\\", "")


def liberty_cell(path, cell):
    """Input capacitance of A and the delay and transition tables of A to X, both edges."""
    text = open(path).read()
    start = text.index(f'cell ("{cell}")')
    end = text.find('\n    cell ("', start + 10)
    body = text[start:end]
    capacitance = float(re.search(r'pin \("A"\) \{\s*capacitance : ([0-9.]+)', body).group(1))
    maximum = float(re.search(r'max_capacitance : ([0-9.]+)', body).group(1))
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                          body, re.S)
        slews = [float(item) for item in match.group(1).split(",")]
        loads = [float(item) for item in match.group(2).split(",")]
        rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        tables[kind] = (slews, loads, rows)
    return capacitance, maximum, tables


def fit(loads, delays):
    """Least-squares line through (load, delay): slope is the drive resistance, intercept the intrinsic delay."""
    count = len(loads)
    mean_load = sum(loads) / count
    mean_delay = sum(delays) / count
    slope = sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays)) / \
        sum((load - mean_load) ** 2 for load in loads)
    return slope, mean_delay - slope * mean_load


def load_at(loads, values, target):
    """Load (pF) at which a table row reaches the target, by linear interpolation."""
    for (load0, value0), (load1, value1) in zip(zip(loads, values), zip(loads[1:], values[1:])):
        if value0 <= target <= value1:
            return load0 + (target - value0) * (load1 - load0) / (value1 - value0)
    return None


def spef_totals(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net of a SPEF file."""
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                _, key, cap = line.split()[:3]
                net = plain(names.get(key, key))
                totals[net] = [float(cap), 0.0]
                continue
            if section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = "net" if section != "map" else section
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[-1])
    return totals


def percentiles(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]
    return f"{len(values):6,d} {pick(0.1):8.0f} {statistics.median(values):8.0f} {pick(0.9):8.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's extraction")
    parser.add_argument("--layers", required=True, help="layer_lengths.tcl table of the routed database")
    parser.add_argument("--cells", required=True, help="repair_stages.py table")
    parser.add_argument("--timing", required=True, help="cell_timing.tcl table of the final database")
    parser.add_argument("--nets", required=True, help="cell_nets.tcl table of the long-net cells")
    parser.add_argument("--slew", type=float, default=0.2236, help="input slew row of the tables (ns)")
    parser.add_argument("--max-slew", type=float, default=0.75, help="design transition limit (ns)")
    args = parser.parse_args()

    with open(args.layers) as stream:
        layers = {plain(row["net"]): row for row in csv.DictReader(stream, delimiter="\t")}
    totals = spef_totals(args.spef)

    # LAYER RC FROM SIGN-OFF'S EXTRACTION
    # Nets of at least 200 um with 90% of their length on one layer: total capacitance and summed resistance
    # against routed length. The slope of a line through them leaves out the vias and pins at the ends.
    rc = {}
    print("per-um RC of sign-off's extraction, nets of 200 um or more with 90% of their length on the layer")
    print(f"  {'layer':6}{'nets':>7}{'r (ohm/um)':>12}{'c (fF/um)':>12}   line fit: r, c, R and C at 0 um")
    for layer in ("met1", "met2", "met3", "met4"):
        resistance = []
        capacitance = []
        lengths = []
        for name, row in layers.items():
            length = sum(float(row[item]) for item in LAYERS)
            if length < 200 or float(row[layer]) < 0.9 * length or name not in totals:
                continue
            lengths.append(length)
            capacitance.append(totals[name][0] * 1e3)
            resistance.append(totals[name][1])
        if resistance:
            r_slope, r_zero = fit(lengths, resistance)
            c_slope, c_zero = fit(lengths, capacitance)
            rc[layer] = (r_slope, c_slope)
            print(f"  {layer:6}{len(resistance):7,d}"
                  f"{statistics.median(value / length for value, length in zip(resistance, lengths)):12.4f}"
                  f"{statistics.median(value / length for value, length in zip(capacitance, lengths)):12.4f}"
                  f"   {r_slope:.4f} ohm/um, {c_slope:.4f} fF/um, {r_zero:.1f} ohm, {c_zero:.1f} fF")
    print("  the optimum below takes the line fit")
    print()

    # REPEATER OPTIMUM
    # Segment of length l between two equal repeaters: t = d0 + Rd (c l + Cin) + 0.38 r c l^2 + 0.69 r l Cin,
    # with Rd and d0 from a line through the delay table at one input slew. The delay per length is least at
    # l = sqrt((d0 + Rd Cin) / (0.38 r c)).
    print(f"repeater optimum at ss, delay tables at input slew {args.slew} ns, loads 6.7 to 89 fF")
    print(f"  {'cell':8}{'Cin fF':>8}{'Rd kohm':>9}{'d0 ps':>7}{'layer':>7}{'l_opt um':>10}{'ps/mm':>8}"
          f"{'l at slew limit um':>20}{'l at max cap um':>17}")
    optimum = {}
    slew_limited = []
    for cell in ("buf_4", "buf_8"):
        capacitance, maximum, tables = liberty_cell(args.liberty, f"sky130_fd_sc_hd__{cell}")
        slopes = []
        intercepts = []
        for kind in ("cell_rise", "cell_fall"):
            slews, loads, rows = tables[kind]
            row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - args.slew))]
            chosen = [(load, delay) for load, delay in zip(loads, row) if 0.006 <= load <= 0.09]
            slope, intercept = fit([load for load, _ in chosen], [delay for _, delay in chosen])
            slopes.append(slope)
            intercepts.append(intercept)
        drive = sum(slopes) / 2          # kohm (ns/pF)
        intrinsic = sum(intercepts) / 2  # ns
        limit_loads = []
        for kind in ("rise_transition", "fall_transition"):
            slews, loads, rows = tables[kind]
            row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - args.slew))]
            limit_loads.append(load_at(loads, row, args.max_slew))
        slew_load = min(load for load in limit_loads if load is not None)
        for layer in ("met3", "met4", "met1"):
            r = rc[layer][0] * 1e-3  # kohm/um
            c = rc[layer][1] * 1e-3  # pF/um
            best = math.sqrt((intrinsic + drive * capacitance) / (0.38 * r * c))
            delay = intrinsic + drive * (c * best + capacitance) + 0.38 * r * c * best ** 2 + 0.69 * r * best * capacitance
            optimum[(cell, layer)] = best
            if layer != "met1":
                slew_limited.append((slew_load - capacitance) / c)
            print(f"  {cell:8}{capacitance * 1e3:8.2f}{drive:9.3f}{intrinsic * 1e3:7.0f}{layer:>7}{best:10.0f}"
                  f"{delay / best * 1e6:8.0f}{(slew_load - capacitance) / c:20.0f}{(maximum - capacitance) / c:17.0f}")
    print("  met1 is shown because the long nets run much of their length on it")
    print("  the slew limit is where the table's output transition reaches the design limit, wire resistance left out")
    print()

    # REPEATER SPACING ON LONG NETS
    with open(args.cells) as stream:
        cells = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
    with open(args.timing) as stream:
        timing = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
    with open(args.nets) as stream:
        nets = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
    long_cells = [name for name, row in cells.items() if row["class"] == "long"]
    spacing = []
    between_repeaters = []
    routed = []
    for name in long_cells:
        driver = timing[name]["driver"]
        if not driver or driver not in timing:
            continue
        distance = abs(float(timing[name]["x"]) - float(timing[driver]["x"])) + \
            abs(float(timing[name]["y"]) - float(timing[driver]["y"]))
        spacing.append(distance)
        if driver in cells:
            between_repeaters.append(distance)
        net = plain(nets.get(name, {}).get("in_net", ""))
        if net in layers:
            routed.append(sum(float(layers[net][item]) for item in LAYERS))
    print(f"spacing on long nets ({len(long_cells):,d} cells), um: {'count':>6} {'p10':>8} {'median':>8} {'p90':>8}")
    print(f"  driver to repeater, Manhattan          {percentiles(spacing)}")
    print(f"  repair cell to repair cell, Manhattan  {percentiles(between_repeaters)}")
    print(f"  routed length of the repeater's input net {percentiles(routed)}")
    shortest = min(value for (cell, layer), value in optimum.items() if layer != "met1")
    print(f"  share of driver-to-repeater gaps under the smallest optimum ({shortest:.0f} um): "
          f"{100.0 * sum(distance < shortest for distance in spacing) / len(spacing):.0f}%")
    print(f"  share under the shortest slew-limited length on met3 or met4 ({min(slew_limited):.0f} um): "
          f"{100.0 * sum(distance < min(slew_limited) for distance in spacing) / len(spacing):.0f}%")
    print()

    # LAYERS OF THE LONG NETS
    tree_nets = set()
    for name in long_cells:
        for column in ("in_net", "out_net"):
            net = plain(nets.get(name, {}).get(column, ""))
            if net in layers:
                tree_nets.add(net)
    print("routed length by layer, 5_route (m)")
    print(f"  {'nets':30}" + "".join(f"{layer:>8}" for layer in LAYERS[1:5]) + f"{'met1+2':>9}{'met3+4':>9}")
    for title, chosen in (("nets of long-net repeaters", tree_nets), ("all signal nets", set(layers))):
        sums = [sum(float(layers[net][layer]) for net in chosen) for layer in LAYERS[1:5]]
        total = sum(sums)
        print(f"  {title + f' ({len(chosen):,d})':30}" + "".join(f"{value / 1e6:8.3f}" for value in sums)
              + f"{100 * (sums[0] + sums[1]) / total:8.0f}%{100 * (sums[2] + sums[3]) / total:8.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
