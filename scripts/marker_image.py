"""Draws a small window of a routed DEF around a marker: the M1, M2 and M3
wire shapes of every net in grey, those of the two nets named on the
command line in colour (M2 of the first net in blue, of the second in
orange, M3 hatched and darker), and the marker's box outlined in red. Vias,
which the DEF reader places as cells of their own, and the cells' pins are
not drawn.

    python3 scripts/marker_image.py DEF PICTURE X0 Y0 X1 Y1 NET1 NET2 [MX0 MY0 MX1 MY1]

The window and the marker box are in um. Used for the pictures of release
1.4's last ECO marker (runs/release-1.4.rst, The ECO's last marker).
"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
first, second = sys.argv[7:9]
marker = [float(value) for value in sys.argv[9:13]] if len(sys.argv) >= 13 else None
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "asap7_tech_1x_201209.lef"]
lefdef.lef_files += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefdef.lef_files += [platform + name + ".lef" for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.net_property_name = "net"
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
dbu = layout.dbu
window = db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))


def unescaped(name):
    return name.replace("\\", "")


wanted = {unescaped(first): "A", unescaped(second): "B"}
drawn = {}
counts = {"A": 0, "B": 0}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.name not in ("M1", "M2", "M3", "V1", "V2"):
        continue
    for shape in top.shapes(layer).each_overlapping(window):
        net = shape.property("net")
        key = wanted.get(unescaped(str(net))) if net is not None else None
        name = f"{info.name}_{key}" if key else f"{info.name}_other"
        if key:
            counts[key] += 1
        drawn.setdefault(name, db.Region()).insert(shape.polygon)
if counts["A"] == 0 or counts["B"] == 0:
    sys.exit(f"marker_image: no shape of {first} or {second} in the window ({counts})")

picture_layout = db.Layout()
picture_layout.dbu = dbu
cell = picture_layout.create_cell("WINDOW")
styles = [
    ("M1_other", "#c0c0c0", 1),
    ("M2_other", "#a0a0a0", 0),
    ("M3_other", "#808080", 1),
    ("V1_other", "#606060", 0),
    ("V2_other", "#606060", 0),
    ("M2_A", "#2060d0", 0),
    ("M3_A", "#103080", 2),
    ("V1_A", "#001040", 0),
    ("V2_A", "#001040", 0),
    ("M2_B", "#f08020", 0),
    ("M3_B", "#a04000", 2),
    ("V1_B", "#402000", 0),
    ("V2_B", "#402000", 0),
    ("MARKER", "#e00000", 1),
]
numbers = {}
for number, (name, colour, pattern) in enumerate(styles, start=1):
    numbers[name] = picture_layout.layer(number, 0, name)
for name, region in drawn.items():
    cell.shapes(numbers[name]).insert(region & db.Region(window))
if marker:
    box = db.Box(int(marker[0] / dbu), int(marker[1] / dbu), int(marker[2] / dbu), int(marker[3] / dbu))
    ring = db.Region(box.enlarged(8, 8)) - db.Region(box.enlarged(4, 4))
    cell.shapes(numbers["MARKER"]).insert(ring)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(picture_layout, False)
view.clear_layers()
for name, colour, pattern in styles:
    node = lay.LayerPropertiesNode()
    info = picture_layout.get_info(numbers[name])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(picture, 800, 600)
print(f"marker_image: wrote {picture} ({counts['A']} shapes of {first}, {counts['B']} of {second})")
