import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
highlight = sys.argv[3] if len(sys.argv) > 3 else None
wired = sys.argv[4] if len(sys.argv) > 4 else None
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# LAYOUT
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "asap7_tech_1x_201209.lef"]
lefdef.lef_files += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefdef.lef_files += [platform + name + ".lef" for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
lefdef.instance_property_name = "name"
lefdef.net_property_name = "net"
layout = db.Layout()
layout.read(definition, options)

# The outlines are drawn flat, macros apart from standard cells.
top = layout.top_cell()
outline = next(layer for layer in layout.layer_indexes() if layout.get_info(layer).name == "OUTLINE")
outlines = db.Region(top.begin_shapes_rec(outline))
outlines.merged_semantics = False
macros = outlines.with_area(int(100 / layout.dbu ** 2), int(2000 / layout.dbu ** 2), False)
outlines = outlines.with_area(None, int(2000 / layout.dbu ** 2), False)
cells = outlines - macros
top.shapes(layout.layer(1001, 0, "MACROS")).insert(macros)
top.shapes(layout.layer(1002, 0, "CELLS")).insert(cells)
pins = db.Region()
for layer in layout.layer_indexes():
    if layout.get_info(layer).name in ("M4.PIN", "M5.PIN"):
        pins.insert(top.shapes(layer))
top.shapes(layout.layer(1003, 0, "PORTS")).insert(pins.sized(int(0.4 / layout.dbu)))

# Instances named by the optional third argument, enlarged to be seen: a
# prefix (such as spare_g), or @FILE with a name first on each line. The
# optional fourth argument, @FILE with a net a line, draws those nets' wires.
def names(argument):
    with open(argument[1:]) as file:
        return {line.split()[0] for line in file if line.strip()}


marked = db.Region()
if highlight:
    wanted = names(highlight) if highlight.startswith("@") else None
    for inst in top.each_inst():
        name = inst.property("name")
        if name is None:
            continue
        name = str(name)
        if (wanted is not None and name in wanted) or (wanted is None and name.startswith(highlight)):
            marked.insert(inst.bbox())
    print(f"layout_image: {marked.count()} instances marked")
top.shapes(layout.layer(1004, 0, "MARKED")).insert(marked.sized(int(0.5 / layout.dbu)))
wires = db.Region()
if wired:
    nets = names(wired)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if not (info.name.startswith("M") or info.name.startswith("V")) or "." in info.name:
            continue
        for shape in top.shapes(layer).each():
            net = shape.property("net")
            if net is not None and str(net) in nets:
                wires.insert(shape.polygon)
    print(f"layout_image: {wires.count()} wire shapes drawn")
top.shapes(layout.layer(1005, 0, "WIRES")).insert(wires.sized(int(0.3 / layout.dbu)))

# VIEW
# Cell outlines over a faint power grid, with the channel blockages hatched
# and the ports, widened to be seen, in red.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("M9", "#9fb8e0", 1),
    ("M8", "#c8d8c0", 1),
    ("BLOCKAGE", "#f0c040", 5),
    ("CELLS", "#606060", 1),
    ("MACROS", "#8fa8d8", 0),
    ("PORTS", "#d02020", 0),
    ("MARKED", "#e01080", 0),
    ("WIRES", "#10a040", 0),
]
for name, colour, pattern in styles:
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name != name:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"layout_image: wrote {picture}")
