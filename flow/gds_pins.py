# The flow streams the top's pin shapes on datatype 16 alone. A wire of the level above meets the pin on the
# drawing datatype, so each pin shape is copied to 20 on its own layer.
import pya

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    raise SystemExit(f"gds_pins: no cell {top} in {gds}")

copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING)
    for shape in cell.shapes(pins).each():
        cell.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    raise SystemExit(f"gds_pins: no pin shape on datatype {PIN} in {top}")

layout.write(gds)
print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING}")
