import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))

# Instances become plain boxes on layers of their own. Only placed cells
# have an outline, so the via arrays of the power grid are left out.
cell_layer = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
tap_layer = layout.layer(pya.LayerInfo(201, 0, "TAPS"))
macro_layer = layout.layer(pya.LayerInfo(202, 0, "MACROS"))
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox_per_layer(outline).empty():
        continue
    if cell.dbbox().height() > 1.0:
        layer = macro_layer
    elif cell.name.startswith("TAPCELL"):
        layer = tap_layer
    else:
        layer = cell_layer
    top.shapes(layer).insert(instance.bbox())
die_layer = layout.layer(pya.LayerInfo(203, 0, "DIE"))
die = top.dbbox()
top.shapes(die_layer).insert(top.bbox())

# Straps from M5 up, which are also the supply pins. They are drawn with a
# frame, so that they stay visible where they are narrower than a pixel.
styles = [
    ("CELLS", 0xa0aec0, 0, 0),
    ("TAPS", 0x4a5568, 0, 0),
    ("MACROS", 0x3182ce, 0, 0),
]
for level in range(5, 10):
    styles.append(("M%d" % level, 0xdd6b20, 0, 1))
    styles.append(("M%d.PIN" % level, 0xdd6b20, 0, 1))
styles.append(("DIE", 0x1a202c, 1, 2))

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
