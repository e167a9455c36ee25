"""The routing session's DEF for eco/route_nets.tcl, with the nets near the change kept and the others parked.

openroad -python eco/park_nets.py INPUT ROUTE GROW EXTRA DEF GUIDES KEPT

INPUT is the changed database, in which the nets to route (listed in ROUTE) have no wire. A net is kept if one of
its shapes lies within GROW (database units) of a guide of a net to route, or if EXTRA lists it. The kept nets are
written to KEPT. A kept net keeps its wiring as a regular net and loses its guides, so that the router neither
routes nor rips it up, and checks new wires against it by every rule once its wiring is FIXED in the DEF. Every
other routed net is parked: its shapes are copied as special wiring and it is marked special, which costs the
router nothing in regions where nothing is routed. The guides of the nets to route go to GUIDES in the form that
read_guides takes, and the design to DEF. INPUT itself is not changed.
"""
import sys
import time

import odb

input_path, route_path, grow, extra_path, def_path, guide_path, kept_path = sys.argv[-7:]
grow = int(grow)
start = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, input_path)
block = db.getChip().getBlock()


def names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


route = names(route_path)
keep = names(extra_path)

# the region of the change: every guide of a net to route, grown by GROW, binned
bin_size = 5000
bins = {}
for name in route:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco park: {name} is not in {input_path}")
    for guide in net.getGuides():
        box = guide.getBox()
        grown = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
        for bx in range(grown[0] // bin_size, grown[2] // bin_size + 1):
            for by in range(grown[1] // bin_size, grown[3] // bin_size + 1):
                bins.setdefault((bx, by), []).append(grown)


def near_change(wire):
    for shape in wire_shapes(wire):
        x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
        for bx in range(x1 // bin_size, x2 // bin_size + 1):
            for by in range(y1 // bin_size, y2 // bin_size + 1):
                for gx1, gy1, gx2, gy2 in bins.get((bx, by), ()):
                    if x1 < gx2 and x2 > gx1 and y1 < gy2 and y2 > gy1:
                        return True
    return False


kept = parked = shapes = 0
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if net.isSpecial() or name in route:
        continue
    if wire is None:
        net.clearGuides()
        continue
    net.clearGuides()
    if name in keep or near_change(wire):
        keep.add(name)
        kept += 1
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
    net.setSpecial()
    parked += 1

missing = []
with open(guide_path, "w") as out:
    for name in sorted(route):
        net = block.findNet(name)
        guides = list(net.getGuides()) if net is not None else []
        if not guides:
            missing.append(name)
            continue
        out.write(f"{name}\n(\n")
        for guide in guides:
            box = guide.getBox()
            out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
        out.write(")\n")
odb.write_def(block, def_path)
with open(kept_path, "w") as out:
    for name in sorted(keep):
        out.write(name + "\n")
print(f"eco park: {kept} nets kept near the change, {parked} nets with {shapes} shapes parked, {len(route)} nets to "
      f"route, in {time.time() - start:.0f} s")
if missing:
    sys.exit(f"eco park: {len(missing)} nets to route have no guide, such as {missing[0]}")
