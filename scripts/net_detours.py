# ==================================================================
# net_detours.py  Routed wire against pin trees and guides
# ==================================================================
#
# Run as: openroad -python -threads 2 scripts/net_detours.py ROUTED.odb
#         GUIDES.odb OUT.tsv
#
# A net's yardstick is the rectilinear spanning tree of its pins, since
# a net of many pins is longer than its half perimeter without going
# round anything. Pin positions come from the database, so repair
# buffers count as pins too.

import odb
import sys

if len(sys.argv) != 4:
    sys.exit("usage: net_detours.py ROUTED.odb GUIDES.odb OUT.tsv")
routed_path, guide_path, out_path = sys.argv[1:]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
min_span = 5000


def rmst(points):
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    total = 0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        px, py = points[index]
        for other in best:
            distance = abs(points[other][0] - px) + abs(points[other][1] - py)
            best[other] = min(best[other], distance)
    return total


# ------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------

guide_db = odb.dbDatabase.create()
odb.read_db(guide_db, guide_path)
guide_block = guide_db.getChip().getBlock()
grid_x = list(guide_block.getGCellGrid().getGridX())
step = grid_x[1] - grid_x[0]
tech = guide_db.getTech()
horizontal = {name: tech.findLayer(name).getDirection() == "HORIZONTAL" for name in layers}

# Gcell edges crossed by a net's guides, once per layer
guide_length = {}
for net in guide_block.getNets():
    edges = set()
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in horizontal:
            continue
        box = guide.getBox()
        ix0, ix1 = box.xMin() // step, (box.xMax() - 1) // step
        iy0, iy1 = box.yMin() // step, (box.yMax() - 1) // step
        if horizontal[name]:
            edges.update((name, ix, iy) for iy in range(iy0, iy1 + 1) for ix in range(ix0, ix1))
        else:
            edges.update((name, ix, iy) for ix in range(ix0, ix1 + 1) for iy in range(iy0, iy1))
    if edges:
        guide_length[net.getName()] = len(edges) * step
odb.dbDatabase.destroy(guide_db)

# ------------------------------------------------------------------
# Routed wire
# ------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, routed_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
decoder_class = odb.dbWireDecoder
point_ops = (decoder_class.POINT, decoder_class.POINT_EXT)
path_ops = (decoder_class.PATH, decoder_class.JUNCTION, decoder_class.SHORT, decoder_class.VWIRE)

rows = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    points = []
    touches = "-"
    for iterm in net.getITerms():
        valid, x, y = iterm.getAvgXY()
        if not valid:
            box = iterm.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        points.append((x, y))
        if iterm.getInst().getMaster().isBlock():
            touches = iterm.getInst().getName()
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        continue
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    if hpwl < min_span:
        continue

    routed = 0
    decoder = decoder_class()
    decoder.begin(net.getWire())
    previous = None
    operation = decoder.next()
    while operation != decoder_class.END_DECODE:
        if operation in point_ops:
            point = decoder.getPoint() if operation == decoder_class.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                routed += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = tuple(point)
        elif operation in path_ops:
            previous = None
        operation = decoder.next()
    rows.append((net.getName(), len(points), hpwl, rmst(points),
                 guide_length.get(net.getName(), 0), routed, touches))

# ------------------------------------------------------------------
# Table and counts
# ------------------------------------------------------------------

with open(out_path, "w") as out:
    out.write("net\tpins\thpwl_um\trmst_um\tguides_um\trouted_um\tmacro\n")
    for name, pins, hpwl, tree, guided, routed, touches in sorted(rows, key=lambda row: row[3] - row[5]):
        out.write(f"{name}\t{pins}\t{hpwl / dbu:.1f}\t{tree / dbu:.1f}\t{guided / dbu:.1f}\t"
                  f"{routed / dbu:.1f}\t{touches}\n")

if not rows:
    sys.exit("net_detours: no routed net with pins 5 um apart")
counts = [
    ("nets with pins at least 5 um apart", lambda row: True),
    ("routed over 2 x half perimeter", lambda row: row[5] > 2 * row[2]),
    ("routed over 3 x half perimeter", lambda row: row[5] > 3 * row[2]),
    ("routed over 1.5 x spanning tree", lambda row: row[5] > 1.5 * row[3]),
    ("routed over 2 x spanning tree", lambda row: row[5] > 2 * row[3]),
    ("routed over 3 x spanning tree", lambda row: row[5] > 3 * row[3]),
    ("guides over 1.5 x spanning tree", lambda row: row[4] > 1.5 * row[3]),
    ("routed over guides + 20 um", lambda row: row[5] > row[4] + 20 * dbu),
    ("over 1.5 x spanning tree, on a macro pin", lambda row: row[5] > 1.5 * row[3] and row[6] != "-"),
]
for label, test in counts:
    print(f"{label:44s} {sum(1 for row in rows if test(row)):7d}")
total_routed = sum(row[5] for row in rows) / dbu / 1000
total_guides = sum(row[4] for row in rows) / dbu / 1000
print(f"{'routed wire of these nets (mm)':44s} {total_routed:7.1f}")
print(f"{'guide length of these nets (mm)':44s} {total_guides:7.1f}")
