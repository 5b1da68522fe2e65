import re
import sys

import klayout.db as db

# run as: klayout -zz -r flow/gds.py -rd design=D -rd output=G -rd tech=LYT -rd lefs="A B" -rd cells="X Y" [-rd allow_empty=RE]
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

# The platform's layer map, with the LEFs and cell layouts named by absolute path, so that the
# result does not depend on the folder the DEF was written to.
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 0

# placement regions and blockages are the layout tool's own, not mask layers
config.produce_regions = False
config.produce_placement_blockages = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# every placed cell must have come with its layout
pattern = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not (pattern and pattern.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(output)
print("wrote %s: %d cells, top %s" % (output, layout.cells(), top.name))
