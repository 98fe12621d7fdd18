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

# instances as plain boxes, macros apart from standard cells
cell_layer = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
macro_layer = layout.layer(pya.LayerInfo(201, 0, "MACROS"))
for instance in top.each_inst():
    layer = macro_layer if instance.cell.dbbox().height() > 1.0 else cell_layer
    top.shapes(layer).insert(instance.bbox())
die_layer = layout.layer(pya.LayerInfo(202, 0, "DIE"))
top.shapes(die_layer).insert(top.bbox())

styles = [
    ("CELLS", 0xa0aec0, 0, 0),
    ("MACROS", 0x3182ce, 0, 0),
    ("M5", 0xed8936, 0, 0),
    ("M5.PIN", 0xed8936, 0, 0),
    ("DIE", 0x2d3748, 1, 1),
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
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.get_pixels(int(width), int(int(width) * box.height() / box.width())).write_png(png)
