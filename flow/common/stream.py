import re
import sys
import pya

# layer map of the platform's technology, LEFs named in full, because the
# technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the LEFs are emptied and filled again from the GDS files. Via
# cells and fill that the DEF itself made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for file in gds_files.split():
    layout.read(file)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(layout.cell(top.name))

# a cell that stays empty must be named in empty_cells
allowed = re.compile(empty_cells) if "empty_cells" in globals() and empty_cells else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print("stream: %s stays empty" % cell.name)
        else:
            print("stream: error: %s has no layout" % cell.name)
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print("stream: error: %s is not placed" % cell.name)
        errors += 1

result.write(out)
print("stream: %s, %d cells, %d errors" % (out, result.cells(), errors))
sys.exit(1 if errors else 0)
