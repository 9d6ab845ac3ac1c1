# Routed wires, patches and vias of every net in a database, as rectangles for scripts/stream_gds.py
# Run: openroad -python -no_init -exit scripts/dump_wires.py final.odb wires.txt.gz
import gzip
import sys

import odb

database_file, out_file = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
Decoder = odb.dbWireDecoder


def box_line(kind, layer, box):
    return "%s %s %d %d %d %d\n" % (kind, layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


vias = {}
counts = {"rect": 0, "patch": 0, "place": 0}
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
decoder = Decoder()
with gzip.open(out_file, "wt") as out:
    out.write("units %d\n" % block.getDefUnits())

    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue

        # Segments with their end extensions, and vias
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    out.write(box_line("rect", shape.getTechLayer(), shape.getBox()))
                    counts["rect"] += 1
                    continue
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
                if name not in vias:
                    vias[name] = [box_line("via " + name, box.getTechLayer(), box) for box in via.getBoxes()]
                    out.writelines(vias[name])
                x, y = shape.getViaXY()
                out.write("place %s %d %d\n" % (name, x, y))
                counts["place"] += 1

        # The path iterator skips RECT patches. Each one is four offsets from the last point, stored as the RECT
        # opcode's operand and the three operands after it.
        decoder.begin(wire)
        point = None
        while (opcode := decoder.next()) != Decoder.END_DECODE:
            if opcode == Decoder.POINT:
                point = decoder.getPoint()
            elif opcode == Decoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode == Decoder.JUNCTION:
                point = wire.getCoord(decoder.getJunctionValue())
            elif opcode in (Decoder.PATH, Decoder.SHORT, Decoder.VWIRE):
                point = None
            elif opcode == Decoder.RECT:
                if point is None:
                    sys.exit("dump_wires: net %s has a patch with no point before it" % net.getName())
                index = decoder.getJunctionId()
                left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
                out.write("rect %s %d %d %d %d\n" % (decoder.getLayer().getName(), point[0] + left, point[1] + bottom,
                                                     point[0] + right, point[1] + top))
                counts["patch"] += 1

print("dump_wires: %d segments, %d patches, %d vias of %d kinds, written %s"
      % (counts["rect"], counts["patch"], counts["place"], len(vias), out_file))
