import argparse
import csv
import math
import re
import sys
from collections import defaultdict

import numpy as np
import odb

# Sign-off resistances, ohm per square for wires and ohm per cut for vias
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
              "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8,
            "M6": 8.2, "M7": 8.2, "M8": 6.3}  # keyed by the lower layer
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SCALE = 10000  # coordinates in the current file have four decimals
MIRRORS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}


# INPUT

def read_currents(path):
    layers = {name: index for index, name in enumerate(LAYERS)}
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for l0, x0, y0, l1, x1, y1, current in reader:
            rows.append((layers[l0], round(float(x0) * SCALE), round(float(y0) * SCALE),
                         layers[l1], round(float(x1) * SCALE), round(float(y1) * SCALE),
                         float(current)))
    table = np.array([row[:6] for row in rows], dtype=np.int64)
    current = np.array([row[6] for row in rows])
    return table, current


def read_voltages(path):
    voltages = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for instance, _, _, _, _, voltage in reader:
            voltages[instance.replace("\\", "")] = float(voltage)
    return voltages


def read_powers(path):
    # The analysis input beside the results lists each instance's power
    try:
        text = open(path).read()
    except OSError:
        return {}
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    if not match:
        return {}
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    return {name.replace("\\", ""): float(value) for name, value in zip(tokens[::2], tokens[1::2])}


def read_supply(path, net):
    try:
        match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", open(path).read())
        return float(match.group(1))
    except (OSError, AttributeError):
        return 0.7 if net == "VDD" else 0.0


def read_sources(path, net):
    text = open(path).read()
    match = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
    points = re.findall(r'\["(M\d)", ([\d.]+), ([\d.]+)\]', match.group(1))
    return [(LAYERS.index(layer), float(x), float(y)) for layer, x, y in points]


# GEOMETRY

class Geometry:
    """Power wires, via cuts and macro pin shapes of one net, in micrometres."""

    def __init__(self, db_path, net_name):
        db = odb.dbDatabase.create()
        odb.read_db(db, db_path)
        self.block = db.getChip().getBlock()
        self.tech = db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        net = self.block.findNet(net_name)
        self.rects = defaultdict(list)
        self.vias = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_rect(box.getTechLayer().getName(), box)
        self.pin_boxes = {}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().isBlock():
                continue
            origin_x, origin_y = inst.getOrigin()
            flip_x, flip_y = MIRRORS[inst.getOrient()]
            boxes = []
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    xs = sorted(origin_x + flip_x * value for value in (geometry.xMin(), geometry.xMax()))
                    ys = sorted(origin_y + flip_y * value for value in (geometry.yMin(), geometry.yMax()))
                    rect = odb.Rect(xs[0], ys[0], xs[1], ys[1])
                    name = geometry.getTechLayer().getName()
                    self.add_rect(name, rect)
                    boxes.append((name, self.um_rect(rect)))
            self.pin_boxes[inst.getName().replace("\\", "")] = (inst.getMaster().getName(), boxes)
        self.rects = {name: np.array(items) for name, items in self.rects.items()}

    def um_rect(self, rect):
        return (rect.xMin() / self.dbu, rect.yMin() / self.dbu,
                rect.xMax() / self.dbu, rect.yMax() / self.dbu)

    def add_rect(self, layer, rect):
        if layer in SHEET_OHMS:
            self.rects[layer].append(self.um_rect(rect))

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        bottom = via.getBottomLayer().getName()
        x, y = box.getViaXY()
        cuts = []
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            rect = odb.Rect(shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
            if layer.getType() == "CUT":
                cuts.append(self.um_rect(rect) + (self.cut_count(layer, rect),))
            else:
                self.add_rect(layer.getName(), rect)
        self.vias.append((bottom, self.um_rect(box), cuts))

    @staticmethod
    def cut_count(layer, rect):
        # Bar cuts count as several cuts by their cut class
        for rule in layer.getTechLayerCutClassRules():
            if not rule.isCutsValid():
                continue
            width, length = rule.getWidth(), rule.getLength()
            for a, b in ((rect.dx(), rect.dy()), (rect.dy(), rect.dx())):
                if a == width and (not rule.isLengthValid() or b == length):
                    return rule.getNumCuts()
        return 1


class Buckets:
    """Rectangles binned on a coarse grid for point look-ups."""

    def __init__(self, rects, size=2.0):
        self.rects = rects
        self.size = size
        self.cells = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(rects[:, :4]):
            for i in range(int(x0 // size), int(x1 // size) + 1):
                for j in range(int(y0 // size), int(y1 // size) + 1):
                    self.cells[(i, j)].append(index)

    def within(self, x0, y0, x1, y1):
        found = set()
        for i in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for j in range(int(y0 // self.size), int(y1 // self.size) + 1):
                for index in self.cells.get((i, j), ()):
                    px0, py0, px1, py1 = self.rects[index, :4]
                    if px1 >= x0 and px0 <= x1 and py1 >= y0 and py0 <= y1:
                        found.add(index)
        return sorted(found)

    def containing(self, x, y, slack=1e-4):
        found = []
        for index in self.cells.get((int(x // self.size), int(y // self.size)), ()):
            x0, y0, x1, y1 = self.rects[index, :4]
            if x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack:
                found.append(index)
        return found


# RESISTANCE

def wire_resistance(buckets, layer, x0, y0, x1, y1):
    # A segment takes the width of the widest shape holding both of its ends,
    # across the segment's own direction, as the solver slices its shapes
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    length = max(abs(x1 - x0), abs(y1 - y0))
    both = set(buckets.containing(x0, y0)) & set(buckets.containing(x1, y1))
    if not both:
        return math.nan
    rects = buckets.rects[list(both)]
    width = (rects[:, 3] - rects[:, 1]).max() if horizontal else (rects[:, 2] - rects[:, 0]).max()
    return SHEET_OHMS[layer] * length / width


def via_resistances(geometry, table, via_rows, guessed, margin=1.0):
    # The solver gives each cut its own pair of nodes and then merges the
    # nodes of each layer within its node pitch, so the two ends of one via
    # resistor can lie apart. Each cut goes to the nearest via end on either
    # layer, and a resistor holds the cuts that landed on both of its ends.
    resistance = np.full(len(table), math.nan)
    by_bottom = defaultdict(list)
    for row in via_rows:
        by_bottom[min(table[row, 0], table[row, 3])].append(row)
    for bottom, rows in by_bottom.items():
        rows = np.array(rows)
        low_first = table[rows, 0] < table[rows, 3]
        lower = np.where(low_first[:, None], table[rows, 1:3], table[rows, 4:6]) / SCALE
        upper = np.where(low_first[:, None], table[rows, 4:6], table[rows, 1:3]) / SCALE
        lower_points, lower_id = np.unique(lower, axis=0, return_inverse=True)
        upper_points, upper_id = np.unique(upper, axis=0, return_inverse=True)
        lower_index = Buckets(np.hstack([lower_points, lower_points]), size=2.0)
        upper_index = Buckets(np.hstack([upper_points, upper_points]), size=2.0)
        cuts = defaultdict(float)
        share = {}
        for name, (x0, y0, x1, y1), shapes in geometry.vias:
            if name != LAYERS[bottom] or not shapes:
                continue
            lows = lower_index.within(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            highs = upper_index.within(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            if not lows or not highs:
                continue
            shapes = np.array(shapes)
            centres = (shapes[:, 0:2] + shapes[:, 2:4]) / 2
            lows, highs = np.array(lows), np.array(highs)
            near_low = lows[np.argmin(((centres[:, None, :] - lower_points[lows][None]) ** 2).sum(2), 1)]
            near_high = highs[np.argmin(((centres[:, None, :] - upper_points[highs][None]) ** 2).sum(2), 1)]
            for low, high, count in zip(near_low, near_high, shapes[:, 4]):
                cuts[(low, high)] += count
            for low in lows:
                share[low] = max(share.get(low, 0.0), shapes[:, 4].sum() / len(lows))
        for row, low, high in zip(rows, lower_id.reshape(-1), upper_id.reshape(-1)):
            if cuts.get((low, high)):
                resistance[row] = CUT_OHMS[LAYERS[bottom]] / cuts[(low, high)]
            elif low in share:
                # Merged apart from its cuts: an even share of its array
                resistance[row] = CUT_OHMS[LAYERS[bottom]] / share[low]
                guessed[row] = True
    return resistance


# SOLVE

def contract(node_count, a, b, resistance, limit, vias):
    """Node labels after merging the ends of vias below limit ohms."""
    labels = np.arange(node_count)
    short = (resistance < limit) & vias
    sa, sb = a[short], b[short]
    while True:
        low = np.minimum(labels[sa], labels[sb])
        before = labels.copy()
        np.minimum.at(labels, sa, low)
        np.minimum.at(labels, sb, low)
        labels = labels[labels]
        if np.array_equal(labels, before):
            return labels


def solve_drop(node_count, ends, resistance, vias, loads, fixed, tolerance=1e-9, limit=50000):
    """Drop below the feed points by conjugate gradients, feed nodes held at zero.

    Via arrays of hundreds of cuts make the grid stiff, so their ends are
    merged first; the solve only has to tell which way each current flows.
    Wires are never merged, since chains of short segments would join whole
    straps to the feed points.
    """
    labels = contract(node_count, ends[0], ends[1], resistance, 0.05, vias)
    groups, label_index = np.unique(labels, return_inverse=True)
    count = len(groups)
    a, b = label_index[ends[0]], label_index[ends[1]]
    keep = a != b
    a, b, conductance = a[keep], b[keep], 1.0 / resistance[keep]
    load = np.bincount(label_index, loads, count)
    free = np.ones(count, dtype=bool)
    free[label_index[fixed]] = False
    diagonal = np.bincount(a, conductance, count) + np.bincount(b, conductance, count)
    diagonal[~free | (diagonal == 0)] = 1.0

    def apply(x):
        flow = conductance * (x[a] - x[b])
        y = np.bincount(a, flow, count) - np.bincount(b, flow, count)
        return np.where(free, y, 0.0)

    rhs = np.where(free, load, 0.0)
    x = np.zeros(count)
    residual = rhs.copy()
    z = residual / diagonal
    direction = z.copy()
    rz = residual @ z
    norm = math.sqrt(rhs @ rhs)
    for step in range(limit):
        q = apply(direction)
        alpha = rz / (direction @ q)
        x += alpha * direction
        residual -= alpha * q
        if math.sqrt(residual @ residual) < tolerance * norm:
            break
        z = residual / diagonal
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    return x[label_index], step + 1, count


# BREAKDOWN

def part_name(l0, l1):
    if l0 == l1:
        return LAYERS[l0]
    low, high = sorted((l0, l1))
    return "V%d %s-%s" % (high, LAYERS[low], LAYERS[high])


USAGE = """Static IR drop of one supply net, broken down by level of the grid.

The drop analysis writes only the magnitude of each resistor's current. We
rebuild each resistor from the database's power wires, solve the grid once to
learn which way each current flows, and add up current times resistance along
the path of largest current from the feed points to each target pin."""

EXAMPLE = """example, with the feed points the run used:
  openroad -python -no_splash -exit -threads 1 scripts/ir_breakdown.py \\
    --odb build/top/final/6_final.odb --ir build/signoff/chimbote_a2a/ir --net VDD \\
    --sources build/top/power_sources.toml --floor M3 \\
    --target u_offset_allocator.u_counter_ram_6.u_macro --target worst:dispatch_partition"""


def main():
    parser = argparse.ArgumentParser(description=USAGE, epilog=EXAMPLE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv, NET.voltage.csv, NET.log")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--sources", help="bump feed points; without it the macro's pins feed it")
    parser.add_argument("--source-layer", default="M6", help="pin layer that feeds a macro of its own")
    parser.add_argument("--target", action="append", default=[],
                        help="instance name, or worst:MASTER, or worst for the worst instance")
    parser.add_argument("--floor", default="M1", help="lowest layer solved; currents below it become loads")
    parser.add_argument("--power", action="append", default=[],
                        help="MASTER=WATTS for macros when the analysis input is not beside the results")
    args = parser.parse_args(sys.argv[1:])

    table, current = read_currents("%s/%s.current.csv" % (args.ir, args.net))
    voltages = read_voltages("%s/%s.voltage.csv" % (args.ir, args.net))
    powers = read_powers("%s/%s.tcl" % (args.ir, args.net))
    supply = read_supply("%s/%s.log" % (args.ir, args.net), args.net)
    ground = args.net != "VDD" and supply == 0.0
    geometry = Geometry(args.odb, args.net)
    print("%s: %d resistors, %d instance terminals" % (args.net, len(table), len(voltages)))

    # Nodes
    keys = np.concatenate([table[:, 0:3], table[:, 3:6]])
    unique, inverse = np.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.reshape(-1)
    a, b = inverse[:len(table)], inverse[len(table):]
    floor = LAYERS.index(args.floor)
    kept = (table[:, 0] >= floor) & (table[:, 3] >= floor)
    is_via = table[:, 0] != table[:, 3]

    # Resistors
    resistance = np.full(len(table), math.nan)
    buckets = {name: Buckets(rects) for name, rects in geometry.rects.items()}
    for row in np.nonzero(kept & ~is_via)[0]:
        layer = LAYERS[table[row, 0]]
        x0, y0, _, x1, y1 = table[row, 1:6] / SCALE
        resistance[row] = wire_resistance(buckets[layer], layer, x0, y0, x1, y1)
    via_rows = np.nonzero(kept & is_via)[0]
    shared = np.zeros(len(table), dtype=bool)
    resistance[via_rows] = via_resistances(geometry, table, via_rows, shared)[via_rows]
    print("%d via resistors took an even share of their array's cuts" % shared.sum())
    missing = kept & np.isnan(resistance)
    for name, count in zip(*np.unique([part_name(l0, l1) for l0, l1 in table[missing][:, [0, 3]]],
                                      return_counts=True)):
        print("  no shape for %d resistors on %s" % (count, name))
    print("rebuilt %d resistors from the database, %d without a shape" % (kept.sum() - missing.sum(), missing.sum()))
    resistance[missing] = np.nanmedian(resistance[kept & ~missing])

    # Loads
    # The solve only sets which way each current flows. Currents from below
    # the floor are loads on the floor layer, macros draw their power split
    # over the middles of their pin shapes, and standard cells at the middle
    # of their rail.
    node_xy = unique[:, 1:3] / SCALE
    node_layer = unique[:, 0]
    loads = np.zeros(len(unique))
    below = (table[:, 0] < floor) != (table[:, 3] < floor)
    for row in np.nonzero(below)[0]:
        node = a[row] if table[row, 0] >= floor else b[row]
        loads[node] += current[row]
    layer_index = {}

    def nearest(layer, x, y):
        if layer not in layer_index:
            members = np.nonzero(node_layer == layer)[0]
            layer_index[layer] = (members, node_xy[members])
        members, points = layer_index[layer]
        distance = (points[:, 0] - x) ** 2 + (points[:, 1] - y) ** 2
        return members[np.argmin(distance)]

    master_powers = dict(item.split("=") for item in args.power)
    for name, (master, _) in geometry.pin_boxes.items():
        if master in master_powers and name not in powers:
            powers[name] = float(master_powers[master])
    terminals = {}
    for name, (master, boxes) in geometry.pin_boxes.items():
        nodes = []
        for layer, (x0, y0, x1, y1) in boxes:
            if LAYERS.index(layer) >= floor:
                nodes.append(nearest(LAYERS.index(layer), (x0 + x1) / 2, (y0 + y1) / 2))
        terminals[name] = (master, nodes)
        if name in powers and nodes:
            for node in nodes:
                loads[node] += powers[name] / (supply or 0.7) / len(nodes)
    if floor == 0:
        powered = {name: watts for name, watts in powers.items() if name not in terminals}
        for inst in geometry.block.getInsts():
            name = inst.getName().replace("\\", "")
            if name in powered:
                box = inst.getBBox()
                x = (box.xMin() + box.xMax()) / 2 / geometry.dbu
                y = (box.yMin() + box.yMax()) / 2 / geometry.dbu
                loads[nearest(0, x, y)] += powered[name] / (supply or 0.7)

    # Feed points
    if args.sources:
        fixed = []
        for layer, x, y in read_sources(args.sources, args.net):
            on_layer = np.nonzero((node_layer == layer) & (np.abs(node_xy[:, 0] - x) <= 0.8)
                                  & (np.abs(node_xy[:, 1] - y) <= 0.8))[0]
            fixed.extend(on_layer)
        fixed = np.unique(np.array(fixed, dtype=np.int64))
    else:
        source_layer = LAYERS.index(args.source_layer)
        block_pins = []
        for bterm in geometry.block.findNet(args.net).getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() == args.source_layer:
                        block_pins.append(geometry.um_rect(box))
        fixed = []
        members = np.nonzero(node_layer == source_layer)[0]
        for x0, y0, x1, y1 in block_pins:
            inside = ((node_xy[members, 0] >= x0) & (node_xy[members, 0] <= x1)
                      & (node_xy[members, 1] >= y0) & (node_xy[members, 1] <= y1))
            fixed.extend(members[inside])
        fixed = np.unique(np.array(fixed, dtype=np.int64))
    print("%d feed nodes, %.1f mA of load in the solve" % (len(fixed), loads.sum() * 1e3))

    # Directions
    solved = kept.copy()
    drop, steps, count = solve_drop(len(unique), (a[solved], b[solved]), resistance[solved],
                                    is_via[solved], loads, fixed)
    print("solved %d merged nodes for the direction of flow in %d steps" % (count, steps))

    # Via levels
    print("\nCurrent through each level of vias (mA)")
    print("%-10s %10s %10s %10s" % ("level", "sum |I|", "net down", "resistors"))
    for low in range(8):
        rows = np.nonzero(is_via & (np.minimum(table[:, 0], table[:, 3]) == low))[0]
        if not len(rows):
            continue
        total = current[rows].sum()
        if low >= floor:
            upper = np.where(table[rows, 0] > table[rows, 3], a[rows], b[rows])
            lower = np.where(table[rows, 0] > table[rows, 3], b[rows], a[rows])
            sign = np.sign(drop[lower] - drop[upper])
            net_down = "%10.1f" % ((sign * current[rows]).sum() * 1e3)
        else:
            net_down = "%10s" % "-"
        print("%-10s %10.1f %s %10d" % (part_name(low, low + 1), total * 1e3, net_down, len(rows)))

    # Paths
    neighbours = defaultdict(list)
    for row in np.nonzero(solved)[0]:
        neighbours[a[row]].append(row)
        neighbours[b[row]].append(row)
    fixed_set = set(fixed.tolist())
    targets = []
    for target in args.target or ["worst"]:
        if target.startswith("worst"):
            master = target.partition(":")[2]
            names = [name for name, (kind, _) in terminals.items() if not master or kind == master]
            if not master:
                names = list(voltages)
            worst = (min if not ground else max)(names, key=lambda name: voltages.get(name, supply))
            targets.append(worst)
        else:
            targets.append(target)

    for target in targets:
        if target in terminals:
            nodes = terminals[target][1]
        else:
            inst = geometry.block.findInst(target)
            box = inst.getBBox()
            nodes = [nearest(0, (box.xMin() + box.xMax()) / 2 / geometry.dbu,
                             (box.yMin() + box.yMax()) / 2 / geometry.dbu)]
        start = max(nodes, key=lambda node: drop[node])
        total = abs(supply - voltages[target]) if target in voltages else math.nan
        parts = defaultdict(float)
        guessed = 0
        order = []
        node = start
        visited = {node}
        while node not in fixed_set:
            upstream = [row for row in neighbours[node]
                        if (a[row] if b[row] == node else b[row]) not in visited
                        and drop[a[row] if b[row] == node else b[row]] <= drop[node]]
            if not upstream:
                break
            row = max(upstream, key=lambda row: current[row])
            name = part_name(table[row, 0], table[row, 3])
            if name not in parts:
                order.append(name)
            parts[name] += current[row] * resistance[row]
            guessed += bool(missing[row] or shared[row])
            node = a[row] if b[row] == node else b[row]
            if node in visited:
                break
            visited.add(node)
        reached = node in fixed_set
        print("\n%s %s, pin at %s (%.3f, %.3f)" % (args.net, target, LAYERS[node_layer[start]],
                                                    *node_xy[start]))
        print("%-12s %9s %7s" % ("part", "drop mV", "share"))
        added = sum(parts.values())
        for name in reversed(order):
            print("%-12s %9.2f %6.1f%%" % (name, parts[name] * 1e3, 100 * parts[name] / added))
        print("%-12s %9.2f" % ("sum", added * 1e3))
        print("%-12s %9.2f  (%.3f%% of %.2f V)" % ("analysis", total * 1e3,
                                                    100 * total / (supply or 0.7), supply or 0.7))
        print("%-12s %9.2f" % ("own solve", drop[start] * 1e3))
        if guessed:
            print("%d resistors of the path took a share of their array or the median value" % guessed)
        verdict = "within" if abs(added - total) <= 0.05 * total else "NOT within"
        print("parts add up to %.1f%% of the analysis' drop, %s 5%%%s" % (
            100 * added / total, verdict, "" if reached else "; the path did not reach a feed point"))


if __name__ == "__main__":
    main()
