# Streams the final DEF to GDS with the kit's cell layouts in place of their LEF abstracts.
# Run: klayout -b -r scripts/stream_gds.py -rd def_file=... -rd out=... -rd lefs="a.lef b.lef" -rd gds="a.gds b.gds"
#      -rd lyt=... -rd top=wetzlar_otas -rd black_boxes="NAME ..."
import sys

import pya


def fail(message):
    print("stream_gds: " + message)
    sys.exit(1)


names = ["def_file", "out", "lefs", "gds", "lyt", "top", "black_boxes"]
for name in names:
    if name not in globals():
        fail("missing -rd " + name)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail("top cell %s not found in %s" % (top, def_file))

# Macros without a layout stay empty, as the kit ships them. Their abstracts put signal pins 24 nm from their own
# M4 rails, which the deck's M4 spacing rule would flag inside every macro.
empty = 0
for name in black_boxes.split():
    cell = layout.cell(name)
    if cell is None:
        fail("black box %s not in the layout" % name)
    cell.clear()
    empty += 1

# Cell layouts replace the abstracts by name
library = pya.Layout()
for path in gds.split():
    library.read(path)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if "_ASAP7_75t_" in cell.name:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

layout.write(out)
print("stream_gds: %d cell layouts, %d black boxes, written %s" % (replaced, empty, out))
