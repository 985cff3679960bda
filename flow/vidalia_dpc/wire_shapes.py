# Routed wire boxes of the final top, for the GDS stream
#
# Run as: openroad -python -exit flow/vidalia_dpc/wire_shapes.py ODB OUT
# The stream reads the routing from the DEF, where a wire's end extension
# belongs to the path, while the database gives each segment its own. On a
# path whose last segment is short and ends with no extension, the segment
# before it then reaches further in the database than in the DEF: in one
# routed top a 6 nm stub of M2 was in the database and not in the GDS, and
# sign-off's lvs failed it (gds/wires). For every net with an explicit end
# extension this writes each wire segment's box as the database gives it,
# one line each: layer, x0, y0, x1, y1 in um. The stream adds them to the
# top cell.

import sys

import odb

database_file, output_file = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# Segment boxes from the wire's own encoding
# Each segment between two points is its width wide and reaches past each
# end by half its width, or by the end's explicit extension.
D = odb.dbWireDecoder


def segment_box(layer, width, first, second):
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = first, second
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if (x0, y0) == (x1, y1):
        return None
    if y0 == y1:
        if x0 > x1:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        return (layer.getName(), x0 - e0, y0 - half, x1 + e1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
        return (layer.getName(), x0 - half, y0 - e0, x0 + half, y1 + e1)
    raise SystemExit(f"wire_shapes: a diagonal segment in net {net.getName()}")


nets = 0
boxes = 0
with open(output_file, "w") as output:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = D()
        decoder.begin(wire)
        found = []
        extended = False
        layer = None
        width = None
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == D.END_DECODE:
                break
            if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                layer = decoder.getLayer()
                width = layer.getWidth()
                previous = None
            elif opcode == D.RULE:
                rule = decoder.getRule()
                if rule is not None and rule.getWidth():
                    width = rule.getWidth()
            elif opcode in (D.TECH_VIA, D.VIA):
                via = decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia()
                top, bottom = via.getTopLayer(), via.getBottomLayer()
                layer = bottom if layer is not None and layer.getName() == top.getName() else top
                width = layer.getWidth()
            elif opcode in (D.POINT, D.POINT_EXT):
                point = decoder.getPoint() if opcode == D.POINT else decoder.getPoint_ext()
                x, y = point[0], point[1]
                extension = point[2] if opcode == D.POINT_EXT else None
                extended = extended or opcode == D.POINT_EXT
                current = (x, y, extension)
                if previous is not None and layer is not None and layer.getType() == "ROUTING":
                    box = segment_box(layer, width, previous, current)
                    if box:
                        found.append(box)
                previous = current
        if not extended:
            continue
        nets += 1
        for box in found:
            name, x0, y0, x1, y1 = box
            output.write(f"{name} {x0 / unit:.4f} {y0 / unit:.4f} {x1 / unit:.4f} {y1 / unit:.4f}\n")
            boxes += 1
print(f"wire_shapes: {boxes} wire boxes of {nets} nets with an explicit end extension in {output_file}")
if nets and not boxes:
    sys.exit("wire_shapes: nets with an explicit end extension but no wire box read")
