# Streams the final DEF and the database's wires to GDS, with the kit's cell layouts in place of their LEF abstracts.
# Run: klayout -b -r scripts/stream_gds.py -rd def_file=... -rd wires=... -rd out=... -rd lefs="a.lef b.lef"
#      -rd gds="a.gds b.gds" -rd lyt=... -rd top=wetzlar_otas -rd black_boxes="NAME ..."
import gzip
import sys

import pya


def fail(message):
    print("stream_gds: " + message)
    sys.exit(1)


names = ["def_file", "wires", "out", "lefs", "gds", "lyt", "top", "black_boxes"]
for name in names:
    if name not in globals():
        fail("missing -rd " + name)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# The routed wires come from scripts/dump_wires.py, not from the DEF. KLayout's DEF reader drops the router's short
# end segments with no extension, such as ( 60990 * ) ( 60993 * 0 ), that an incremental route writes.
options.lefdef_config.produce_routing = False
layer_map = options.lefdef_config.layer_map

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail("top cell %s not found in %s" % (top, def_file))

# Wires and vias of the database
layers = {}


def layer_of(name):
    if name not in layers:
        if not layer_map.is_mapped(pya.LayerInfo(name)):
            fail("layer %s of %s is not in the layer map" % (name, wires))
        layers[name] = layout.layer(layer_map.mapping(layer_map.logical(pya.LayerInfo(name))))
    return layers[name]


via_cells = {}
rectangles = 0
placed_vias = 0
with gzip.open(wires, "rt") as lines:
    kind, units = next(lines).split()
    scale = 1 / (int(units) * layout.dbu)
    if kind != "units" or abs(scale - round(scale)) > 1e-9:
        fail("%s does not start with units that divide the layout's" % wires)
    scale = round(scale)
    for line in lines:
        words = line.split()
        if words[0] == "rect":
            box = pya.Box(*(scale * int(value) for value in words[2:6]))
            top_cell.shapes(layer_of(words[1])).insert(box)
            rectangles += 1
        elif words[0] == "via":
            name = words[1]
            if name not in via_cells:
                via_cells[name] = layout.create_cell("VIA_" + name)
            box = pya.Box(*(scale * int(value) for value in words[3:7]))
            via_cells[name].shapes(layer_of(words[2])).insert(box)
        elif words[0] == "place":
            place = pya.Trans(scale * int(words[2]), scale * int(words[3]))
            top_cell.insert(pya.CellInstArray(via_cells[words[1]].cell_index(), place))
            placed_vias += 1
        else:
            fail("unknown line in %s: %s" % (wires, line.strip()))
if rectangles == 0:
    fail("no wires in %s" % wires)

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
print("stream_gds: %d wire rectangles, %d vias, %d cell layouts, %d black boxes, written %s"
      % (rectangles, placed_vias, replaced, empty, out))
