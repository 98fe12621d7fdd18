import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))

cell_layer = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
tap_layer = layout.layer(pya.LayerInfo(201, 0, "TAPS"))
macro_layer = layout.layer(pya.LayerInfo(202, 0, "MACROS"))
block_layer = layout.layer(pya.LayerInfo(204, 0, "BLOCKS"))
clock_layer = layout.layer(pya.LayerInfo(205, 0, "CLOCK"))
die_layer = layout.layer(pya.LayerInfo(203, 0, "DIE"))

# macros inside a hardened block, from the block's own DEF
inner_macros = {}
inner_options = pya.LoadLayoutOptions()
inner_options.lefdef_config = options.lefdef_config.dup()
inner_options.lefdef_config.lef_files = globals().get("inner_lefs", "").split()
for entry in globals().get("inner_defs", "").split():
    master, path = entry.split("=")
    inner_view = pya.LayoutView()
    inner_index = inner_view.load_layout(path, inner_options, True)
    inner_layout = inner_view.cellview(inner_index).layout()
    boxes = []
    for instance in inner_layout.top_cell().each_inst():
        if instance.cell.dbbox().height() > 1.0:
            boxes.append(instance.dbbox())
    inner_macros[master] = boxes

# Instances become plain boxes on layers of their own. Only placed cells
# have an outline, so the via arrays of the power grid are left out.
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox_per_layer(outline).empty() or cell.name.startswith(("FILLER", "DECAP")):
        continue
    if cell.name in inner_macros:
        top.shapes(block_layer).insert(instance.bbox())
        transform = instance.dcplx_trans
        for box in inner_macros[cell.name]:
            top.shapes(macro_layer).insert(transform * box)
    elif cell.dbbox().height() > 1.0:
        top.shapes(macro_layer).insert(instance.bbox())
    elif cell.name.startswith("TAPCELL"):
        top.shapes(tap_layer).insert(instance.bbox())
    else:
        top.shapes(cell_layer).insert(instance.bbox())
top.shapes(die_layer).insert(top.bbox())
die = top.dbbox()

# clock wires by net name; the supply grid and other signal wires are not drawn
clock_nets = re.compile(globals().get("clock_nets", "^$"))
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if not re.match(r"^M\d$", info.name):
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and clock_nets.search(str(net)):
            top.shapes(clock_layer).insert(shape)

styles = [
    ("BLOCKS", 0xbee3f8, 0, 1),
    ("CELLS", 0xa0aec0, 0, 0),
    ("TAPS", 0x4a5568, 0, 0),
    ("MACROS", 0x2b6cb0, 0, 0),
    ("CLOCK", 0xe53e3e, 0, 2),
    ("DIE", 0x1a202c, 1, 2),
]
view.clear_layers()
for name, color, dither, line_width in styles:
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name != name:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# the die fills the picture, with one pixel of border for its frame
pixels_x = int(width)
pixels_y = int(round(pixels_x * die.height() / die.width()))
border = die.width() / (pixels_x - 2)
view.save_image_with_options(png, pixels_x, pixels_y, 0, 1, 0, die.enlarged(border, border), False)
