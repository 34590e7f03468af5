import re

import pya

layout_file = globals().get("layout")
out = globals().get("out")
layers = globals().get("layers", "")
lefs = globals().get("lefs", "").split()
congestion = globals().get("congestion", "")
width = int(globals().get("width", "1600"))
if not layout_file or not out:
    raise SystemExit("layout_picture: give -rd layout=FILE and -rd out=PNG")

# LAYOUT
options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(layout_file, options, True)
if layers:
    view.load_layer_props(layers)
view.min_hier_levels = 0
view.max_hier_levels = 1

# At this scale the cells and met1 fill the die with one colour, so the picture shows the routing on met2 to
# met4, the met5 straps and the macros' outlines. Fill (datatype 28) is left out.
# A DEF has named layers only and is drawn whole.
SHOWN = {(69, 20), (70, 20), (71, 20), (72, 20)}
layer = view.begin_layers()
while not layout_file.endswith(".def") and not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("cell-frame-color", "#000000")

# CONGESTION
# Each gcell edge that the global router reports over capacity is drawn as a box, red for the worst third of
# the overflow and orange for the rest.
if congestion:
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    report = open(congestion).read()
    boxes = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    worst = max((int(box[0]) for box in boxes), default=1)
    marks = {
        "heavy": layout.layer(pya.LayerInfo(1000, 0, "overflow_heavy")),
        "light": layout.layer(pya.LayerInfo(1001, 0, "overflow_light")),
    }
    for overflow, x1, y1, x2, y2 in boxes:
        level = "heavy" if int(overflow) * 3 > worst else "light"
        top.shapes(marks[level]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))
    for level, colour in (("heavy", 0xff0000), ("light", 0xff9900)):
        properties = pya.LayerPropertiesNode()
        properties.source = f"overflow_{level} 1000/0@1" if level == "heavy" else f"overflow_{level} 1001/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    print(f"layout_picture: {len(boxes)} congested gcell edges, worst overflow {worst}")

view.zoom_fit()
box = view.cellview(index).cell.dbbox()
height = max(100, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"layout_picture: wrote {out} ({width} x {height})")
