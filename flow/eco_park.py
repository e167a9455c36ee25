"""ECO hold stage: park and unpark the routed nets around a detailed route of the ECO's own nets.

park SRC DST LIST CELLS: every net that has a regular wire gets a copy of its shapes as special wiring, loses its
global route guides and is marked special. The detailed router then keeps those shapes as fixed and routes only the
nets without a wire, which are the nets whose wires the ECO destroyed. A net with a shape from M1 to M3 over one of
the new cells named in CELLS loses its wire instead and keeps its guides, since a fixed wire there can block the new
cell's pins (eco-8 ended with six M2 shorts that the router could not clear). The parked names go to LIST.

unpark SRC DST LIST: the nets named in LIST lose their special copies and are regular again. Their own wires were
never removed; a parked net found without its wire stops the stage.

Called by flow/eco_hold.tcl through 'openroad -python'.
"""
import sys
import time

import odb

if sys.argv[-5] == "park":
    mode, source, target, listing, cells = sys.argv[-5:]
else:
    mode, source, target, listing = sys.argv[-4:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
start = time.time()


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


if mode == "park":
    margin = 300
    new_boxes = []
    for name in open(cells).read().split("\n"):
        if name:
            box = block.findInst(name).getBBox()
            new_boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    low_layers = {"M1", "V1", "M2", "V2", "M3"}

    bin_size = 10000
    new_bins = {}
    for new_box in new_boxes:
        for bx in range(new_box[0] // bin_size, new_box[2] // bin_size + 1):
            for by in range(new_box[1] // bin_size, new_box[3] // bin_size + 1):
                new_bins.setdefault((bx, by), []).append(new_box)

    def over_new_cell(shape, layer_name):
        if layer_name not in low_layers:
            return False
        for bx in range(shape.xMin() // bin_size, shape.xMax() // bin_size + 1):
            for by in range(shape.yMin() // bin_size, shape.yMax() // bin_size + 1):
                for x1, y1, x2, y2 in new_bins.get((bx, by), ()):
                    if shape.xMin() < x2 and shape.xMax() > x1 and shape.yMin() < y2 and shape.yMax() > y1:
                        return True
        return False

    def blocks_new_cell(wire):
        for shape in wire_shapes(wire):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if any(over_new_cell(shape, name) for name in layers):
                    return True
            elif over_new_cell(shape, shape.getTechLayer().getName()):
                return True
        return False

    parked = []
    released = []
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        if new_boxes and blocks_new_cell(wire):
            odb.dbWire_destroy(wire)
            released.append(net.getName())
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
        net.clearGuides()
        net.setSpecial()
        parked.append(net.getName())
    with open(listing, "w") as out:
        out.write("\n".join(parked) + "\n")
    print(f"eco park: {len(released)} nets over the new cells released for routing: {' '.join(released[:20])}")
    print(f"eco park: {len(parked)} nets, {shapes} shapes parked in {time.time() - start:.0f} s")
elif mode == "unpark":
    names = set(open(listing).read().split("\n")) - {""}
    restored = 0
    lost = []
    for net in block.getNets():
        if net.getName() in names:
            net.destroySWires()
            net.clearSpecial()
            restored += 1
            if net.getWire() is None:
                lost.append(net.getName())
    print(f"eco unpark: {restored} of {len(names)} nets restored in {time.time() - start:.0f} s")
    if restored != len(names) or lost:
        sys.exit(f"eco unpark: {len(names) - restored} parked nets missing, {len(lost)} without a wire: {lost[:5]}")
else:
    sys.exit(f"eco_park.py: unknown mode {mode}")
odb.write_db(db, target)
