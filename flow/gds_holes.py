# The router can close a loop of one net's wire around an area below the layer's minimum hole area (m3.7 and
# the like). Such a hole holds no other shape, so filling it changes no connection and only removes the fault.
# The wiring and its vias are searched, not the macros, whose own layouts are clean.
import pya

# Minimum hole areas in um2 (m2.7, m3.7, m4.7) and the GDS layers of the drawn metal.
HOLE_LIMITS = {"met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2)}
MACROS = "sky130_sram_*"
SLIVER = 0.001  # touching corners of the merge, not holes
DRAWING = 20

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    raise SystemExit(f"gds_holes: no cell {top} in {gds}")
scale = layout.dbu ** 2

filled = 0
for name, (number, limit) in HOLE_LIMITS.items():
    index = layout.find_layer(number, DRAWING)
    if index is None:
        continue
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_cells(MACROS)
    metal = pya.Region(shapes).merged()
    holes = pya.Region()
    for polygon in metal.each():
        for hole in range(polygon.holes()):
            holes.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
    small = pya.Region([hole for hole in holes.each() if SLIVER < hole.area() * scale < limit])

    # A hole with a shape of another net inside it is not filled.
    islands = metal.inside(holes)
    small = small.not_interacting(islands)
    for hole in small.each():
        print(f"gds_holes: {name} hole of {hole.area() * scale:.3f} um2 at "
              f"({hole.bbox().center().x * layout.dbu:.2f}, {hole.bbox().center().y * layout.dbu:.2f}) filled")
        cell.shapes(index).insert(hole)
        filled += 1

layout.write(gds)
print(f"gds_holes: {filled} holes filled")
