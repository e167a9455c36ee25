"""ECO hold stage: park the routed nets around a detailed route of the ECO's own nets, and splice the result back.

park PLACED DEF GUIDES CELLS: every net of the placed database that has a regular wire gets a copy of its shapes as
special wiring and is marked special; the detailed router then keeps those shapes as fixed and routes only the nets
without a wire, which are the nets whose wires the ECO destroyed. A net with a shape from M1 to M3 near one of the
new cells named in CELLS loses its wire instead and keeps its guides, since a fixed wire there can block the new
cell's pins (eco-8 ended with six M2 shorts that the router could not clear). The parked design goes out as DEF,
without its placement blockages (the DEF reader refuses soft and partial ones together, and routing needs none),
and the guides of the nets to route go to GUIDES in the form that read_guides takes. The placed database itself is
not changed.

splice PLACED ROUTED TARGET: the wiring of every regular net of ROUTED, the routing session's scratch database, is
copied into the placed database, shape for shape, and the result written to TARGET. Each copy is compared with its
source, and every connected regular net of the result must have a wire.

Called by flow/eco_hold.tcl through 'openroad -python'.
"""
import sys
import time

import odb

modes = [index for index, arg in enumerate(sys.argv) if arg in ("park", "splice")]
if not modes:
    sys.exit("eco_park.py: no mode (park or splice) given")
mode = sys.argv[modes[-1]]
args = sys.argv[modes[-1] + 1:]
if mode == "park" and len(args) == 4:
    source, def_path, guide_path, cells = args
elif mode == "splice" and len(args) == 3:
    source, routed, target = args
else:
    sys.exit(f"eco_park.py: wrong arguments for {mode}: {args}")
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
    for blockage in list(block.getBlockages()):
        odb.dbBlockage_destroy(blockage)
    routed_nets = 0
    guides = 0
    with open(guide_path, "w") as out:
        for net in block.getNets():
            if net.isSpecial():
                continue
            net_guides = list(net.getGuides())
            if not net_guides:
                continue
            routed_nets += 1
            out.write(f"{net.getName()}\n(\n")
            for guide in net_guides:
                box = guide.getBox()
                out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
                guides += 1
            out.write(")\n")
    odb.write_def(block, def_path)
    print(f"eco park: {len(released)} nets near the new cells released for routing: {' '.join(released[:20])}")
    print(f"eco park: {len(parked)} nets, {shapes} shapes parked; {routed_nets} nets to route with {guides} guides,"
          f" in {time.time() - start:.0f} s")
elif mode == "splice":
    # SRC is the placed database (new cells, the ECO's nets without wires, every other net with its own wires);
    # routed names the database that the routing session wrote from its DEF. Every regular net of the routed
    # database is an ECO net or a released one: its wiring replaces the placed database's, shape for shape.
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, routed)
    routed_block = routed_db.getChip().getBlock()
    spliced = 0
    faults = []

    def copy_wire(source_wire, net):
        # dbWire.append copies a wire from another block; the comparison below checks every copied shape.
        # (The wire decoder's patch rectangles cannot be read from Python, so the wire is not re-encoded.)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbWire_create(net).append(source_wire)

    def box_list(wire):
        boxes = []
        for shape in wire_shapes(wire):
            if shape.isVia():
                key = (shape.getTechVia() or shape.getVia()).getName()
            else:
                key = shape.getTechLayer().getName()
            boxes.append((key, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        return sorted(boxes)

    for routed_net in routed_block.getNets():
        if routed_net.isSpecial():
            continue
        net = block.findNet(routed_net.getName())
        if net is None:
            faults.append(f"{routed_net.getName()} is not in the placed database")
            continue
        if routed_net.getWire() is None:
            if len(routed_net.getITerms()) + len(routed_net.getBTerms()) > 1:
                faults.append(f"{routed_net.getName()} has no wire after routing")
            continue
        copy_wire(routed_net.getWire(), net)
        if box_list(net.getWire()) != box_list(routed_net.getWire()):
            faults.append(f"{net.getName()} differs from its routed copy")
        spliced += 1
    # every connected net of the result has a wire
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            faults.append(f"{net.getName()} has no wire in the result")
    print(f"eco splice: {spliced} nets spliced from the routed database in {time.time() - start:.0f} s")
    if faults:
        sys.exit(f"eco splice: {len(faults)} faults: {'; '.join(faults[:10])}")
    odb.write_db(db, target)
