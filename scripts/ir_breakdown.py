#!/usr/bin/env python3
"""Break a sign-off run's static drop down by layer and via (run with openroad -python)."""

import argparse
import csv
import heapq
import math
import re
import sys
from pathlib import Path

import odb

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Share of the drop that the path may miss before the breakdown is refused.
# The files do not say how the solver merged the cuts of a via array, so via
# edges get estimated cuts, and that costs a few percent.
CLOSURE = 0.10


class BreakdownError(Exception):
    pass


def read_rows(path, columns):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        if stream.tell() and (stream.seek(-1, 2), stream.read(1))[1] != b"\n":
            raise BreakdownError(f"{path} ends in the middle of a line")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            raise BreakdownError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        rows = []
        for row in reader:
            if len(row) != len(header):
                raise BreakdownError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(header)}")
            rows.append([row[i] for i in index])
    if not rows:
        raise BreakdownError(f"{path} has a header and nothing else")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{path}:{line}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise BreakdownError(f"{path}:{line}: '{text}' is not a finite number")
    return value


def read_script(path):
    """Supply voltage, ohms by layer, source boxes (dbu) and database of the run."""
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    text = path.read_text()
    fields = {}
    for name in ("net", "volts", "odb"):
        found = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
        if not found:
            raise BreakdownError(f"{path}: no ::so::{name}")
        fields[name] = found.group(1)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not ohms or not sources:
        raise BreakdownError(f"{path}: no ::so::ohms or ::so::sources")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(values) % 2:
        raise BreakdownError(f"{path}: ::so::ohms is not a list of layer and ohms")
    resistance = {layer: number(path, "ohms", value) for layer, value in zip(values[::2], values[1::2])}
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes or len(boxes) != sources.group(1).count("[list") // 2:
        raise BreakdownError(f"{path}: ::so::sources is not a list of layer and box")
    boxes = [(layer, *map(int, box)) for layer, *box in boxes]
    return fields["net"], number(path, "volts", fields["volts"]), resistance, boxes, fields["odb"]


class Buckets:
    """Boxes of one layer, found by point."""

    def __init__(self, dbu, size=5.0):
        self.size = round(size * dbu)
        self.cells = {}

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(x0 // self.size, x1 // self.size + 1):
            for j in range(y0 // self.size, y1 // self.size + 1):
                self.cells.setdefault((i, j), []).append(item)

    def near(self, x, y, reach=0):
        i, j = x // self.size, y // self.size
        for di in range(-reach, reach + 1):
            for dj in range(-reach, reach + 1):
                yield from self.cells.get((i + di, j + dj), ())


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def cut_weight(layer, dx, dy):
    """Cuts that the solver counts for one cut shape, by the layer's cut classes."""
    for rule in layer.getTechLayerCutClassRules():
        if not rule.isCutsValid():
            continue
        width, length = rule.getWidth(), rule.getLength()
        for across, along in ((dx, dy), (dy, dx)):
            if across == width and (not rule.isLengthValid() or along == length):
                return rule.getNumCuts()
    return 1


def shapes_of(block, net_name, dbu):
    """Wires, pin shapes of blocks, and via cuts of one supply net."""
    net = block.findNet(net_name)
    if net is None:
        raise BreakdownError(f"the database has no net {net_name}")
    wires, pins, cuts = {}, {}, {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                layer = box.getTechLayer().getName()
                wires.setdefault(layer, Buckets(dbu)).add(rect(box), rect(box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            x, y = box.getViaXY()
            array = [((shape.xMin() + shape.xMax()) // 2 + x, (shape.yMin() + shape.yMax()) // 2 + y,
                      cut_weight(shape.getTechLayer(), shape.getDX(), shape.getDY()))
                     for shape in via.getBoxes() if shape.getTechLayer().getRoutingLevel() == 0]
            cuts.setdefault(pair, []).append((rect(box), array))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        transform = inst.getTransform()
        block_pin = inst.getMaster().isBlock()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getRoutingLevel() == 0:
                    continue
                shape = placed(transform, geometry)
                wires.setdefault(layer.getName(), Buckets(dbu)).add(shape, shape)
                if block_pin:
                    pins.setdefault(layer.getName(), Buckets(dbu)).add(shape, shape)
    return wires, pins, cuts


def width_of(buckets, x0, y0, x1, y1):
    """Width that the solver gives an edge: its shape's side across the edge's longer axis."""
    along_x = abs(x1 - x0) > abs(y1 - y0)
    width = 0
    for box in buckets.near((x0 + x1) // 2, (y0 + y1) // 2):
        if inside(x0, y0, box) and inside(x1, y1, box):
            width = max(width, box[3] - box[1] if along_x else box[2] - box[0])
    return width


def breakdown(folder, stem, database=None, instance=None):
    script = folder / f"{stem}.tcl"
    net_name, volts, ohms, sources, odb_path = read_script(script)
    voltage_path = folder / f"{stem}.voltage.csv"
    current_path = folder / f"{stem}.current.csv"
    terminals = read_rows(voltage_path, VOLTAGE_COLUMNS)
    edges = read_rows(current_path, CURRENT_COLUMNS)

    db = odb.dbDatabase.create()
    odb_path = database or odb_path
    if not Path(odb_path).is_file() or odb.read_db(db, str(odb_path)) is None:
        raise BreakdownError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    wires, pins, cuts = shapes_of(block, net_name, dbu)
    layers = {layer.getName(): layer for layer in db.getTech().getLayers()}

    # Nodes and edges of the solver's network
    nodes, names = {}, []

    def node(layer, x, y):
        key = (layer, x, y)
        if key not in nodes:
            nodes[key] = len(names)
            names.append(key)
        return nodes[key]

    links = []
    for line, (layer0, x0, y0, layer1, x1, y1, current) in enumerate(edges, start=2):
        for layer in (layer0, layer1):
            if layer not in layers:
                raise BreakdownError(f"{current_path}:{line}: unknown layer {layer}")
        points = [round(number(current_path, line, value) * dbu) for value in (x0, y0, x1, y1)]
        amps = number(current_path, line, current)
        links.append((node(layer0, *points[:2]), node(layer1, *points[2:]), abs(amps)))

    # Ohms of each edge, from the shapes under it. The solver gives each cut
    # of a large via array its own pair of nodes and then merges them into
    # nearby ones, so a cut counts for the via edge between the nodes nearest
    # to it. Via edges that no cut lands on share what is left of the array.
    via_edges = {}
    via_nodes = {}
    for edge, (a, b, _) in enumerate(links):
        (layer0, x0, y0), (layer1, x1, y1) = names[a], names[b]
        if layer0 != layer1:
            pair = tuple(sorted((layer0, layer1), key=lambda name: layers[name].getRoutingLevel()))
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            via_edges.setdefault(pair, Buckets(dbu, 2.0)).add(box, (edge, box))
            for index in (a, b):
                layer, x, y = names[index]
                via_nodes.setdefault((pair, layer), Buckets(dbu, 0.5)).add((x, y, x, y), index)
    by_ends = {tuple(sorted(link[:2])): edge for edge, link in enumerate(links) if names[link[0]][0] != names[link[1]][0]}
    cut_count = {}
    unplaced_cuts = 0
    margin = round(0.05 * dbu)
    for pair, arrays in cuts.items():
        found = via_edges.get(pair)
        for box, array in arrays:
            grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
            left = 0
            landed = set()
            for x, y, weight in array:
                ends = []
                for layer in pair:
                    candidates = [index for index in via_nodes.get((pair, layer), Buckets(dbu)).near(x, y, 1)
                                  if inside(*names[index][1:], grown)]
                    if candidates:
                        ends.append(min(candidates, key=lambda index: math.dist(names[index][1:], (x, y))))
                edge = by_ends.get(tuple(sorted(ends))) if len(ends) == 2 else None
                if edge is None:
                    left += weight
                else:
                    cut_count[edge] = cut_count.get(edge, 0) + weight
                    landed.add(edge)
            if not left:
                continue
            middle = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            reach = 1 + (max(box[2] - box[0], box[3] - box[1]) // found.size) if found else 0
            within = {edge for edge, span in (found.near(*middle, reach) if found else ())
                      if inside(span[0], span[1], grown) and inside(span[2], span[3], grown)} - landed
            if not within:
                unplaced_cuts += left
                continue
            for edge in within:
                cut_count[edge] = cut_count.get(edge, 0) + left / len(within)

    weights = []
    kinds = []
    unknown = {}
    for edge, (a, b, amps) in enumerate(links):
        (layer0, x0, y0), (layer1, x1, y1) = names[a], names[b]
        if layer0 == layer1:
            length = max(abs(x1 - x0), abs(y1 - y0))
            buckets = wires.get(layer0)
            width = width_of(buckets, x0, y0, x1, y1) if buckets else 0
            ohm = ohms.get(layer0)
            pin_layer = pins.get(layer0)
            on_pin = pin_layer and any(inside((x0 + x1) // 2, (y0 + y1) // 2, box)
                                       for box in pin_layer.near((x0 + x1) // 2, (y0 + y1) // 2))
            kind = f"{layer0} block pins" if on_pin else layer0
            resistance = ohm * length / width if width and ohm is not None else (0.0 if length == 0 else None)
        else:
            lower = min(layer0, layer1, key=lambda name: layers[name].getRoutingLevel())
            cut_layer = layers[lower].getUpperLayer().getName()
            count = cut_count.get(edge, 0)
            kind = cut_layer
            resistance = ohms[cut_layer] / count if count and cut_layer in ohms else None
        if resistance is None:
            unknown[kind] = unknown.get(kind, 0) + 1
            weights.append(math.inf)
        else:
            weights.append(resistance * amps)
        kinds.append(kind)

    adjacent = [[] for _ in names]
    for index, (a, b, _) in enumerate(links):
        adjacent[a].append((b, index))
        adjacent[b].append((a, index))

    # The solver holds every node under a source box at the supply
    by_layer = {}
    for (layer, x, y), index in nodes.items():
        if layer in {source[0] for source in sources}:
            by_layer.setdefault(layer, Buckets(dbu)).add((x, y, x, y), index)
    start = set()
    for layer, x0, y0, x1, y1 in sources:
        reach = 1 + max(x1 - x0, y1 - y0) // round(5.0 * dbu)
        under = {index for index in by_layer.get(layer, Buckets(dbu)).near((x0 + x1) // 2, (y0 + y1) // 2, reach)
                 if inside(*names[index][1:], (x0, y0, x1, y1))}
        if not under:
            raise BreakdownError(f"no node of {net_name} lies under the source at "
                                 f"{(x0 + x1) / 2 / dbu:g}, {(y0 + y1) / 2 / dbu:g}")
        start |= under

    # Shortest path by drop. A path that follows the current has exactly the
    # drop between its ends, and no path has less, so the shortest one is a
    # path of the current.
    distance = [math.inf] * len(names)
    before = [None] * len(names)
    heap = []
    for index in start:
        distance[index] = 0.0
        heap.append((0.0, index))
    heapq.heapify(heap)
    while heap:
        drop, index = heapq.heappop(heap)
        if drop > distance[index]:
            continue
        for other, edge in adjacent[index]:
            reach = drop + weights[edge]
            if reach < distance[other]:
                distance[other] = reach
                before[other] = edge
                heapq.heappush(heap, (reach, other))

    # Worst terminal of the voltage file
    ground = block.findNet(net_name).getSigType() == "GROUND"
    worst = None
    for line, (name, terminal, layer, x, y, voltage) in enumerate(terminals, start=2):
        value = number(voltage_path, line, voltage)
        number(voltage_path, line, x)
        number(voltage_path, line, y)
        drop = abs(value) if ground else abs(volts - value)
        if instance and instance != name.replace("\\", ""):
            continue
        if worst is None or drop > worst[0]:
            worst = (drop, name, terminal, float(x), float(y))
    if worst is None:
        raise BreakdownError(f"{voltage_path} has no terminal of {instance}")
    drop, instance_name, terminal, x, y = worst

    # The solver links the instance's terminal to the middle of each of its
    # pin shapes with 1 mOhm, and those links are not in the current file
    inst = block.findInst(instance_name) or block.findInst(instance_name.replace("\\", ""))
    instance_name = instance_name.replace("\\", "")
    ends = []
    pin_nodes = {}
    if inst is not None:
        iterm = inst.findITerm(terminal)
        if iterm is not None:
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None or layer.getRoutingLevel() == 0:
                        continue
                    shape = placed(transform, geometry)
                    middle = ((shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2)
                    key = (layer.getName(), *middle)
                    if key in nodes:
                        ends.append(nodes[key])
                        continue
                    # The solver may have merged the middle into a node nearby
                    if key[0] not in pin_nodes:
                        pin_nodes[key[0]] = Buckets(dbu)
                        for (name, node_x, node_y), index in nodes.items():
                            if name == key[0]:
                                pin_nodes[key[0]].add((node_x, node_y, node_x, node_y), index)
                    reach = 1 + max(shape[2] - shape[0], shape[3] - shape[1]) // pin_nodes[key[0]].size
                    under = [index for index in pin_nodes[key[0]].near(*middle, reach)
                             if inside(*names[index][1:], shape)]
                    if under:
                        ends.append(min(under, key=lambda index: math.dist(names[index][1:], middle)))
    if not ends:
        raise BreakdownError(f"no pin shape of {instance_name}/{terminal} is a node of the current file")
    end = min(ends, key=lambda index: distance[index])
    if math.isinf(distance[end]):
        raise BreakdownError(f"{instance_name}/{terminal} is not reached from the sources through edges of known ohms")

    parts = {}
    index = end
    steps = 0
    while before[index] is not None:
        edge = before[index]
        parts.setdefault(kinds[edge], [0.0, 0])
        parts[kinds[edge]][0] += weights[edge]
        parts[kinds[edge]][1] += 1
        a, b, _ = links[edge]
        index = a if b == index else b
        steps += 1
    rest = drop - distance[end]

    return {
        "net": net_name, "volts": volts, "drop": drop, "instance": instance_name,
        "where": (x, y), "parts": parts, "rest": rest, "pins": len(ends),
        "unknown": unknown, "unplaced_cuts": unplaced_cuts, "edges": len(links), "steps": steps,
    }


def order(kind):
    layer = kind.split()[0]
    level = int(re.sub(r"\D", "", layer) or 0)
    return (-level, layer.startswith("M"), "pins" in kind)


def report(result):
    drop = result["drop"]
    x, y = result["where"]
    print(f"{result['net']}: {1e3 * drop:.2f} mV ({100 * drop / result['volts']:.2f}% of "
          f"{result['volts']:g} V) at {result['instance']} ({x:g}, {y:g}), "
          f"{result['steps']} edges from a source")
    print(f"  {'part':<16} {'mV':>7} {'share':>7} {'edges':>6}")
    for kind in sorted(result["parts"], key=order):
        value, count = result["parts"][kind]
        print(f"  {kind:<16} {1e3 * value:7.2f} {100 * value / drop:6.1f}% {count:6d}")
    print(f"  {'rest':<16} {1e3 * result['rest']:7.2f} {100 * result['rest'] / drop:6.1f}%"
          f"   (terminal link to the nearest of {result['pins']} pin shape middles, and shared via cuts)")
    if result["unknown"] or result["unplaced_cuts"]:
        missing = ", ".join(f"{count} {kind}" for kind, count in sorted(result["unknown"].items()))
        print(f"  note: of {result['edges']} edges, these have no shape or cut under them: {missing or 'none'}; "
              f"{result['unplaced_cuts']:g} cuts found no edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the run's ir folder")
    parser.add_argument("--net", action="append", help="file stem of a supply net (default VDD and VSS)")
    parser.add_argument("--odb", help="database in place of the one that the run's script names")
    parser.add_argument("--instance", help="break down the drop at this instance instead of the worst")
    args = parser.parse_args()

    failed = False
    for stem in args.net or ["VDD", "VSS"]:
        try:
            result = breakdown(args.folder, stem, args.odb, args.instance)
        except BreakdownError as error:
            print(f"ir_breakdown: {stem}: {error}", file=sys.stderr)
            failed = True
            continue
        report(result)
        # A path that misses much of the drop has edges whose ohms were guessed wrong
        if abs(result["rest"]) > CLOSURE * result["drop"]:
            print(f"ir_breakdown: {stem}: the path accounts for {1e3 * (result['drop'] - result['rest']):.2f} "
                  f"of {1e3 * result['drop']:.2f} mV", file=sys.stderr)
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
