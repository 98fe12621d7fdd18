"""Splits the top's static drop over the layers above a partition.

Reads a sign-off ir folder (NET.current.csv, NET.voltage.csv and NET.tcl)
and the database that sign-off analysed. Run from the project's root:

    openroad -python -no_splash -exit scripts/ir_breakdown.py IR_FOLDER ODB [NET ...]
"""

import csv
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

PARTITION = "scu_bank"
LAYERS = ("M5", "M6", "M7", "M8", "M9")
CUTS = {("M5", "M6"): "V5", ("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Voltage"]

# The rebuilt drop at the partition's pins must agree with sign-off's node
# voltage to this many volts, or the breakdown is not printed.
CLOSURE = 0.5e-3


class BreakdownError(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    return path


def read_rows(path, columns):
    with open(need_file(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            raise BreakdownError(f"{path} lacks the columns {missing}")
        index = [header.index(column) for column in columns]
        for row in reader:
            yield [row[i] for i in index]


def analysis_settings(path):
    text = need_file(path).read_text()
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    sources = re.findall(r'\[list "(M\d)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
    if not ohms or not volts or not sources:
        raise BreakdownError(f"{path} lacks the resistances, the supply or the feed points")
    words = ohms.group(1).replace('"', "").split()
    resistance = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    for layer in LAYERS + tuple(CUTS.values()):
        if layer not in resistance:
            raise BreakdownError(f"{path} gives no resistance for {layer}")
    feeds = [(layer, *map(int, corners)) for layer, *corners in sources]
    return resistance, float(volts.group(1)), feeds


class Rectangles:
    """Rectangles of one layer, bucketed by the micron across their length."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, x0, y0, x1, y1):
        upright = (y1 - y0) >= (x1 - x0)
        low, high = (x0, x1) if upright else (y0, y1)
        for bucket in range(low // 1000, high // 1000 + 1):
            self.buckets[(upright, bucket)].append((x0, y0, x1, y1))

    def holding(self, a, b):
        for upright in (True, False):
            across = a[0] if upright else a[1]
            for box in self.buckets.get((upright, across // 1000), ()):
                if all(box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3] for p in (a, b)):
                    return box
        return None


class Layout:
    def __init__(self, path, net_name):
        db = odb.dbDatabase.create()
        odb.read_db(db, str(need_file(path)))
        block = db.getChip().getBlock()
        net = block.findNet(net_name)
        if net is None:
            raise BreakdownError(f"{path} has no net {net_name}")
        self.ground = net.getSigType() == "GROUND"
        self.wires = defaultdict(Rectangles)
        self.vias = defaultdict(Rectangles)
        self.cuts = {}
        self.partitions = {}
        self.pin_centres = {}

        # straps and via arrays of the net
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if not box.isVia():
                    self.wires[box.getTechLayer().getName()].add(*rect)
                    continue
                via = box.getTechVia() or box.getBlockVia()
                cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                if not cuts:
                    raise BreakdownError(f"via {via.getName()} has no cuts")
                layer = cuts[0].getTechLayer().getName()
                self.vias[layer].add(*rect)
                self.cuts[(layer, rect)] = len(cuts)

        # partitions and the M5 shapes of their supply pin
        for inst in block.getInsts():
            if inst.getMaster().getName() != PARTITION:
                continue
            box = inst.getBBox()
            self.partitions[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            iterm = inst.findITerm(net_name)
            if iterm is None:
                raise BreakdownError(f"{PARTITION} has no pin {net_name}")
            centres = []
            for layer, rect in iterm.getGeometries():
                if layer.getName() != "M5":
                    continue
                self.wires["M5"].add(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                centres.append(("M5", (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2))
            if not centres:
                raise BreakdownError(f"{PARTITION} has no M5 shape on {net_name}")
            self.pin_centres[inst.getName()] = centres

        if not self.partitions:
            raise BreakdownError(f"{path} places no {PARTITION}")
        for layer in ("M8", "M9"):
            if layer not in self.wires:
                raise BreakdownError(f"{net_name} has no straps on {layer}")
        for cut in CUTS.values():
            if cut not in self.vias:
                raise BreakdownError(f"{net_name} has no vias on {cut}")


def rebuild(ir_folder, layout, net_name, resistance, feeds):
    """Drop of every node on M5 to M9, from the sign-off currents and the layout's resistances."""
    edges = defaultdict(list)
    arrays = defaultdict(list)
    stack_current = {}
    layers_seen = set()
    for row in read_rows(ir_folder / f"{net_name}.current.csv", CURRENT_COLUMNS):
        if row[0] not in LAYERS or row[3] not in LAYERS:
            continue
        a = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
        b = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
        current = float(row[6])
        layers_seen.update((a[0], b[0]))
        if a[0] == b[0]:
            # M6 and M7 inside a stack are left to the via arrays
            box = layout.wires[a[0]].holding(a[1:], b[1:]) if a[0] in ("M5", "M8", "M9") else None
            if box is not None:
                width = min(box[2] - box[0], box[3] - box[1])
                step = current * resistance[a[0]] * math.dist(a[1:], b[1:]) / width
                edges[a].append((b, step))
                edges[b].append((a, step))
            continue
        pair = tuple(sorted((a[0], b[0])))
        if pair not in CUTS:
            raise BreakdownError(f"{net_name}: unexpected connection from {a} to {b}")
        lower, upper = (a, b) if a[0] == pair[0] else (b, a)
        box = layout.vias[CUTS[pair]].holding(lower[1:], lower[1:]) or \
            layout.vias[CUTS[pair]].holding(upper[1:], upper[1:])
        if box is None:
            raise BreakdownError(f"{net_name}: no {CUTS[pair]} via at {lower}")
        arrays[(CUTS[pair], box)].append((a, b, current))
        if pair == ("M5", "M6"):
            stack_current[lower] = current
    missing = [layer for layer in LAYERS if layer not in layers_seen]
    if missing:
        raise BreakdownError(f"{net_name}.current.csv has no nodes on {missing}")

    # A via array is taken whole, its current over its cuts, because the
    # solver splits an array into pieces of its own choosing.
    for (cut, box), members in arrays.items():
        step = sum(current for _, _, current in members) * resistance[cut] / layout.cuts[(cut, box)]
        for a, b, _ in members:
            edges[a].append((b, step))
            edges[b].append((a, step))

    start = [node for node in edges if any(
        node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for layer, x0, y0, x1, y1 in feeds)]
    if not start:
        raise BreakdownError(f"no node of {net_name} lies on a feed point")
    drop = {}
    heap = [(0.0, node) for node in start]
    while heap:
        value, node = heapq.heappop(heap)
        if node in drop:
            continue
        drop[node] = value
        for other, step in edges[node]:
            if other not in drop:
                heapq.heappush(heap, (value + step, other))
    return edges, drop, stack_current


def stack_top(edges, drop, bottom):
    """Smallest drop on the M8 nodes that the stack above an M5 node reaches."""
    tops = []
    for middle, _ in edges[bottom]:
        if middle[0] != "M6":
            continue
        for upper, _ in edges[middle]:
            if upper[0] != "M7":
                continue
            tops += [drop[node] for node, _ in edges[upper] if node[0] == "M8"]
    if not tops:
        raise BreakdownError(f"the stack at {bottom} reaches no M8 strap")
    return min(tops)


def partition_rows(ir_folder, odb_path, net_name):
    resistance, volts, feeds = analysis_settings(ir_folder / f"{net_name}.tcl")
    layout = Layout(odb_path, net_name)
    edges, drop, stack_current = rebuild(ir_folder, layout, net_name, resistance, feeds)
    reference = 0.0 if layout.ground else volts
    signoff = {name: abs(float(value) - reference)
               for name, value in read_rows(ir_folder / f"{net_name}.voltage.csv", VOLTAGE_COLUMNS)
               if name in layout.partitions}
    if set(signoff) != set(layout.partitions):
        raise BreakdownError(f"{net_name}.voltage.csv lacks {sorted(set(layout.partitions) - set(signoff))}")

    rows = []
    for name, (x0, y0, x1, y1) in sorted(layout.partitions.items()):
        def inside(node):
            return x0 <= node[1] <= x1 and y0 <= node[2] <= y1

        def highest(layer):
            values = [value for node, value in drop.items() if node[0] == layer and inside(node)]
            if not values:
                raise BreakdownError(f"no {layer} node of {net_name} over {name}")
            return max(values)

        stacks = sorted(((current, node) for node, current in stack_current.items() if inside(node)), reverse=True)
        if not stacks:
            raise BreakdownError(f"no via stack of {net_name} lands on {name}")
        total = sum(current for current, _ in stacks)
        carried, carrying = 0.0, 0
        while carried < 0.9 * total:
            carried += stacks[carrying][0]
            carrying += 1
        across = max(drop[node] - stack_top(edges, drop, node) for _, node in stacks)
        pins = [drop[node] for node in layout.pin_centres[name] if node in drop]
        if len(pins) != len(layout.pin_centres[name]):
            raise BreakdownError(f"{name}: {net_name}.current.csv lacks some pin centres")
        if abs(max(pins) - signoff[name]) > CLOSURE:
            raise BreakdownError(f"{name} {net_name}: rebuilt {max(pins) * 1e3:.2f} mV at the pins, "
                                 f"sign-off {signoff[name] * 1e3:.2f} mV")
        rows.append({
            "partition": name,
            "M9": highest("M9"),
            "M8": highest("M8"),
            "stack": across,
            "M5 at stacks": max(drop[node] for _, node in stacks),
            "pins": max(pins),
            "sign-off": signoff[name],
            "stacks": len(stacks),
            "90%": carrying,
            "per stack": stacks[0][0],
            "total": total,
        })
    return rows


def main(arguments):
    if len(arguments) < 2:
        raise BreakdownError("usage: ir_breakdown.py IR_FOLDER ODB [NET ...]")
    ir_folder, odb_path = Path(arguments[0]), Path(arguments[1])
    for net_name in arguments[2:] or ["VDD", "VSS"]:
        rows = partition_rows(ir_folder, odb_path, net_name)
        print(f"{net_name}: highest drop in mV from the feed points, and the current into each partition")
        print(f"{'partition':10} {'M9':>6} {'M8':>6} {'stack':>6} {'M5 stk':>6} {'pins':>6} {'signoff':>7}"
              f" {'stacks':>6} {'90% in':>6} {'mA max':>6} {'mA':>6}")
        for row in rows:
            print(f"{row['partition']:10} {row['M9'] * 1e3:6.2f} {row['M8'] * 1e3:6.2f} {row['stack'] * 1e3:6.2f}"
                  f" {row['M5 at stacks'] * 1e3:6.2f} {row['pins'] * 1e3:6.2f} {row['sign-off'] * 1e3:7.2f}"
                  f" {row['stacks']:6d} {row['90%']:6d} {row['per stack'] * 1e3:6.3f} {row['total'] * 1e3:6.2f}")
        worst = max(rows, key=lambda row: row["sign-off"])
        print(f"{net_name}: worst {worst['partition']} at {worst['sign-off'] * 1e3:.2f} mV\n")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except BreakdownError as error:
        print(f"ir_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
