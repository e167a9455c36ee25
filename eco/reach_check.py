"""The parked nets that a round of eco/route_nets.tcl brought new wiring near.

openroad -python eco/reach_check.py BASE SPLICED ROUTED KEPT REACH OUT

BASE is the routed database before the change and SPLICED the round's result, with the routed nets' wiring spliced
in. ROUTED lists the nets routed in the round and KEPT the nets that the routing session held as FIXED wiring. A
shape of a routed net that its wiring in BASE does not cover is new. Every net that is neither routed nor kept and
has a shape on the same layer within REACH (database units) of a new shape is written to OUT, one name a line.

Those nets were parked as special wiring, which the router checks new wires against for plain spacing only, so
corner and end-of-line spacing to them went unchecked (run clean-8 in the run record "ECO on the routed
database"). A net named here is kept as FIXED wiring in the next round, where the router checks every rule.
"""
import sys
import time

import odb

base_path, spliced_path, routed_path, kept_path, reach, out_path = sys.argv[-6:]
reach = int(reach)
start = time.time()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(net):
    """(layer, xMin, yMin, xMax, yMax) of each wire shape; a via counts on both of its metal layers"""
    wire = net.getWire()
    if wire is None:
        return []
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    result.append((layer.getName(),) + box)
            else:
                result.append((shape.getTechLayer().getName(),) + box)
    return result


def covered(box, boxes):
    """whether the union of boxes covers box; the router cuts the same wire into other segments on a new route"""
    left = [box]
    for ox1, oy1, ox2, oy2 in boxes:
        pieces = []
        for x1, y1, x2, y2 in left:
            if ox1 >= x2 or ox2 <= x1 or oy1 >= y2 or oy2 <= y1:
                pieces.append((x1, y1, x2, y2))
                continue
            if x1 < ox1:
                pieces.append((x1, y1, ox1, y2))
            if ox2 < x2:
                pieces.append((ox2, y1, x2, y2))
            cx1, cx2 = max(x1, ox1), min(x2, ox2)
            if y1 < oy1:
                pieces.append((cx1, y1, cx2, oy1))
            if oy2 < y2:
                pieces.append((cx1, oy2, cx2, y2))
        left = pieces
        if not left:
            return True
    return False


def names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


base = load(base_path)
spliced = load(spliced_path)
routed_names = names(routed_path)
kept_names = names(kept_path)

# new shapes of the routed nets, binned by layer
bin_size = 2000
bins = {}
new_shapes = 0
for name in routed_names:
    net = spliced.findNet(name)
    if net is None:
        sys.exit(f"eco reach: {name} is not in {spliced_path}")
    old_net = base.findNet(name)
    old = {}
    for layer, x1, y1, x2, y2 in shapes(old_net) if old_net is not None else []:
        old.setdefault(layer, []).append((x1, y1, x2, y2))
    for shape in shapes(net):
        if covered(shape[1:], old.get(shape[0], [])):
            continue
        new_shapes += 1
        layer, x1, y1, x2, y2 = shape
        grown = (x1 - reach, y1 - reach, x2 + reach, y2 + reach)
        for bx in range(grown[0] // bin_size, grown[2] // bin_size + 1):
            for by in range(grown[1] // bin_size, grown[3] // bin_size + 1):
                bins.setdefault((layer, bx, by), []).append(grown)

neighbours = set()
for net in spliced.getNets():
    name = net.getName()
    if name in routed_names or name in kept_names or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, x1, y1, x2, y2 in shapes(net):
        hit = False
        for bx in range(x1 // bin_size, x2 // bin_size + 1):
            for by in range(y1 // bin_size, y2 // bin_size + 1):
                for gx1, gy1, gx2, gy2 in bins.get((layer, bx, by), ()):
                    if x1 < gx2 and x2 > gx1 and y1 < gy2 and y2 > gy1:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            neighbours.add(name)
            break

with open(out_path, "w") as out:
    for name in sorted(neighbours):
        out.write(name + "\n")
print(f"eco reach: {len(routed_names)} nets routed, {new_shapes} new shapes, {len(neighbours)} parked nets "
      f"within {reach} units of them ({len(kept_names)} kept nets left out), in {time.time() - start:.0f} s")
