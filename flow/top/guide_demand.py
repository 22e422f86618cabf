# Global-route guides against free tracks, per gcell and layer, in a box of the top.
# Run as: DB=... BOX="x1 y1 x2 y2" OUT=... openroad -python -no_init -no_splash flow/top/guide_demand.py
# A track counts as taken where a supply shape, or a tree wire with its spacing,
# covers more than half of the gcell along it. The summary gives, in bands of 3 um
# of height, the guides as a share of the free tracks and the gcells where the
# guides outnumber them.
import bisect
import collections
import os
import sys

import odb
from openroad import Design, Tech

TREE_SPACING_UM = 0.08
TREE_HALF_WIDTH_UM = 0.08

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
x1, y1, x2, y2 = [float(value) * dbu for value in os.environ["BOX"].split()]
grid = block.getGCellGrid()
if grid is None:
    sys.exit("the database has no gcell grid: give one after global routing")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
layer_names = ["M2", "M3", "M4", "M5", "M6", "M7"]
layers = [block.getTech().findLayer(name) for name in layer_names]



def inside(low_x, low_y, high_x, high_y):
    return high_x > x1 and low_x < x2 and high_y > y1 and low_y < y2


# SUPPLY SHAPES
obstacles = {name: [] for name in layer_names}
for supply in ("VDD", "VSS"):
    for swire in block.findNet(supply).getSWires():
        for box in swire.getWires():
            shapes = []
            if box.isVia():
                box.getViaBoxes(shapes)
            else:
                shapes = [box]
            for shape in shapes:
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in obstacles and inside(shape.xMin(), shape.yMin(),
                                                                               shape.xMax(), shape.yMax()):
                    obstacles[layer.getName()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "supply"))

# TREE WIRES
# Segments that follow a RULE opcode carry the tree's wide rule.
tree_net_count = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or not (net.getName().startswith("clock_") and net.getName().endswith("_out")):
        continue
    tree_net_count += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    ruled = False
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            last = None
            ruled = False
        elif opcode == odb.dbWireDecoder.RULE:
            ruled = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None and layer is not None and layer.getName() in obstacles \
                    and inside(min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]) + 1,
                               max(last[1], point[1]) + 1):
                half = int((TREE_HALF_WIDTH_UM + TREE_SPACING_UM) * dbu) if ruled else layer.getWidth()
                obstacles[layer.getName()].append((min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                   max(last[0], point[0]) + half, max(last[1], point[1]) + half,
                                                   "tree"))
            last = point
        opcode = decoder.next()
if tree_net_count == 0:
    sys.exit("no tree nets with wires in the database")

# GUIDES
guides = collections.Counter()
for net in block.getNets():
    if net.isSpecial():
        continue
    for guide in net.getGuides():
        box = guide.getBox()
        if box.xMax() <= x1 or box.xMin() >= x2 or box.yMax() <= y1 or box.yMin() >= y2:
            continue
        name = guide.getLayer().getName()
        for i in range(max(0, bisect.bisect_right(grid_x, box.xMin()) - 1), bisect.bisect_left(grid_x, box.xMax())):
            for j in range(max(0, bisect.bisect_right(grid_y, box.yMin()) - 1), bisect.bisect_left(grid_y, box.yMax())):
                guides[(name, i, j)] += 1
if not guides:
    sys.exit("no guides in the box: give a database after global routing")

# FREE TRACKS
rows = []
for layer in layers:
    name = layer.getName()
    horizontal = layer.getDirection() == "HORIZONTAL"
    track_grid = block.findTrackGrid(layer)
    tracks = list(track_grid.getGridY() if horizontal else track_grid.getGridX())
    half_width = layer.getWidth() // 2
    for j in range(len(grid_y) - 1):
        if grid_y[j + 1] <= y1 or grid_y[j] >= y2:
            continue
        for i in range(len(grid_x) - 1):
            if grid_x[i + 1] <= x1 or grid_x[i] >= x2:
                continue
            low, high = (grid_y[j], grid_y[j + 1]) if horizontal else (grid_x[i], grid_x[i + 1])
            span_low, span_high = (grid_x[i], grid_x[i + 1]) if horizontal else (grid_y[j], grid_y[j + 1])
            counts = collections.Counter()
            for track in tracks:
                if not low <= track < high:
                    continue
                taken = "free"
                for ox1, oy1, ox2, oy2, kind in obstacles[name]:
                    across_low, across_high = (oy1, oy2) if horizontal else (ox1, ox2)
                    along_low, along_high = (ox1, ox2) if horizontal else (oy1, oy2)
                    overlap = min(along_high, span_high) - max(along_low, span_low)
                    if across_low - half_width < track < across_high + half_width and overlap > (span_high - span_low) / 2:
                        taken = kind
                        break
                counts[taken] += 1
            rows.append((name, grid_x[i] / dbu, grid_y[j] / dbu, counts["free"], counts["tree"], counts["supply"],
                         guides[(name, i, j)]))

# REPORT
with open(os.environ["OUT"], "w") as out:
    out.write("layer x_um y_um free_tracks tree_tracks supply_tracks guides\n")
    for row in rows:
        out.write("%s %.2f %.2f %d %d %d %d\n" % row)
    out.write("\nguides against free tracks, by 3 um band of height (share, gcells over)\n")
    for name in layer_names:
        bands = collections.defaultdict(lambda: [0, 0, 0])
        for layer, x, y, free, tree, supply, demand in rows:
            if layer != name:
                continue
            band = bands[int(y // 3) * 3]
            band[0] += demand
            band[1] += free
            band[2] += demand > free
        out.write("%s %s\n" % (name, " ".join("%d:%.0f%%/%d" % (y, 100.0 * b[0] / max(1, b[1]), b[2])
                                              for y, b in sorted(bands.items()))))
print(open(os.environ["OUT"]).read().split("\n\n", 1)[1])
