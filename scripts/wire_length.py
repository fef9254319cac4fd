# Wire length of a layout database
import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"WIRE FAIL {message}")
    sys.exit(1)


design = os.environ.get("DESIGN", "build/flow/final.odb")
if not os.path.isfile(design) or os.path.getsize(design) == 0:
    fail(f"missing input {design}")
print(f"wire: reading {design}")
db = odb.dbDatabase.create()
odb.read_db(db, design)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{design} holds no block")
units = block.getDbUnitsPerMicron()
stage = os.path.basename(design).removesuffix(".odb")

# sum half-perimeters over pin centres
hpwl = defaultdict(int)
nets = defaultdict(int)
for net in block.getNets():
    kind = net.getSigType()
    if kind in ("POWER", "GROUND"):
        continue
    points = []
    for term in net.getITerms():
        found, x, y = term.getAvgXY()
        if found:
            points.append((x, y))
    for port in net.getBTerms():
        found, x, y = port.getFirstPinLocation()
        if found:
            points.append((x, y))
    if len(points) < 2:
        continue
    xs, ys = [x for x, _ in points], [y for _, y in points]
    key = "clock" if kind == "CLOCK" else "signal"
    hpwl[key] += max(xs) - min(xs) + max(ys) - min(ys)
    nets[key] += 1
for key in ("signal", "clock"):
    print(f"WIRE {stage} hpwl_{key} {hpwl[key] / units:.1f} um over {nets[key]} nets")
print(f"WIRE {stage} hpwl {sum(hpwl.values()) / units:.1f} um")

# A wire guide spans the g-cells from one end of its segment to the other, so the segment
# is its long side less one g-cell. Via and pin guides cover one g-cell. The global
# router's own total (GRT-0018) adds one g-cell to every wire segment.
grid = block.getGCellGrid()
guided = defaultdict(int)
segments = 0
if grid is not None:
    xs, ys = grid.getGridX(), grid.getGridY()
    step = min(b - a for a, b in zip(xs, xs[1:]))
    if min(b - a for a, b in zip(ys, ys[1:])) != step:
        fail("g-cells are not square, which this script does not handle")
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer()
            if guide.getViaLayer() is not None and guide.getViaLayer().getName() != layer.getName():
                continue
            box = guide.getBox()
            guided[layer.getName()] += max(box.dx(), box.dy()) - step
            segments += 1
if guided:
    print(f"WIRE {stage} guides " + " ".join(f"{name} {length / units:.1f}" for name, length in sorted(guided.items())))
    print(f"WIRE {stage} guide_length {sum(guided.values()) / units:.1f} um over {segments} segments")
    print(f"WIRE {stage} guide_length_grt {(sum(guided.values()) + segments * step) / units:.1f} um")

# sum routed path segments by layer
routed = defaultdict(int)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, last = None, None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None:
                routed[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
            top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            layer = bottom if layer == top else top
if routed:
    print(f"WIRE {stage} routed " + " ".join(f"{name} {length / units:.1f}" for name, length in sorted(routed.items())))
    print(f"WIRE {stage} routed_length {sum(routed.values()) / units:.1f} um")
print(f"wire: {stage} done")
