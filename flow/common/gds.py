# Merge of a routed DEF with the kit's cell layouts into one GDS, in KLayout
# klayout -zz -r flow/common/gds.py -rd tech=LYT -rd lefs="..." -rd layout_def=DEF -rd top=NAME
#     -rd gds="..." -rd out=GDS [-rd allow_empty=REGEX]
import re
import sys

import pya

# The technology's reader settings, with every LEF named by its full path: the .lyt names its LEF
# relative to the DEF's folder, and a missing LEF drops the vias with only a warning
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()

# The DEF gives each cell its LEF outline only; the kit's GDS replaces it
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Cells that the kit ships without a layout, such as its SRAMs, may stay empty where named
empty_allowed = re.compile(globals().get("allow_empty", "") or "^$")

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print("error: cell %s has no layout" % cell.name)
        errors += 1
for cell in merged.top_cells():
    if cell.name != top:
        print("error: cell %s is placed nowhere" % cell.name)
        errors += 1

# No dates in the header, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
merged.write(out, save)
print("wrote %s: %d cells, %d errors" % (out, merged.cells(), errors))
sys.exit(1 if errors else 0)
