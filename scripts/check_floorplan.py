#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets (run with openroad -python)."""

import argparse
import re
import sys
from pathlib import Path

import odb

LANE_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 0.5
PIN_CHANNEL = 3.0
MACRO_KEEPOUT_SOUTH = 0.5
TOP_CHANNEL = 10.0
TOP_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TOP_LAYER = {"tla_lane": "M6", "tla_top": "M7"}
SUPPLY_LAYER = {"tla_lane": "M6", "tla_top": "M9"}
OWN_CHAINS = {"tla_lane": range(0, 4), "tla_top": range(16, 21)}
LANE_PIN_SIDES = [("west", r"^(req_|rdo_|cfg_|scan_|test_mode$|clk$|rst_n$)"),
                  ("east", r"^rec_")]
TOP_PIN_SIDES = [("west", r"^(desc\d_|clk$|rst_n$)"), ("east", r"^evt_"),
                 ("south", r"^(apb_|pclk$|presetn$|scan_|test_mode$)")]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, passed, failed):
        if condition:
            print(f"ok    {passed}")
        else:
            print(f"FAIL  {failed}")
            self.failures.append(failed)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        sys.exit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(block, box):
    return (um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()))


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())


def utilization(block):
    used = sum(area(block, inst.getBBox()) for inst in block.getInsts())
    return 100.0 * used / area(block, block.getCoreArea())


def pin_side(block, bterm):
    die = box_of(block, block.getDieArea())
    sides = set()
    for pin in bterm.getBPins():
        x0, y0, x1, y1 = box_of(block, pin.getBBox())
        distances = {"west": x0 - die[0], "east": die[2] - x1,
                     "south": y0 - die[1], "north": die[3] - y1}
        sides.add(min(distances, key=distances.get))
    return sides


def pin_centre(block, bterm):
    x0, y0, x1, y1 = box_of(block, bterm.getBBox())
    return (x0 + x1) / 2, (y0 + y1) / 2


def check_layers(check, block, tech):
    level = block.getName()
    top = tech.findLayer(TOP_LAYER[level]).getRoutingLevel()
    check.expect(block.getMaxRoutingLayer() == top,
                 f"routing ends on {TOP_LAYER[level]}",
                 f"routing ends on routing level {block.getMaxRoutingLayer()}, not {TOP_LAYER[level]}")
    high = []
    for bterm in block.getBTerms():
        limit = SUPPLY_LAYER[level] if bterm.getSigType() in ("POWER", "GROUND") else TOP_LAYER[level]
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > tech.findLayer(limit).getRoutingLevel():
                    high.append(f"{bterm.getName()} on {layer.getName()}")
    check.expect(not high, "every pin within its level's layers",
                 f"pins above their level's layers: {', '.join(sorted(set(high))[:5])}")
    grid_top = max((wire.getTechLayer().getRoutingLevel()
                    for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                    for swire in net.getSWires() for wire in swire.getWires()
                    if not wire.isVia()), default=0)
    supply_top = tech.findLayer(SUPPLY_LAYER[level]).getRoutingLevel()
    check.expect(grid_top == supply_top, f"power grid ends on {SUPPLY_LAYER[level]}",
                 f"power grid ends on routing level {grid_top}, not {SUPPLY_LAYER[level]}")


def check_orientation(check, block):
    turned = [f"{inst.getName()} is {inst.getOrient()}" for inst in macros(block)
              if inst.getOrient() != "R0"]
    check.expect(not turned, "every macro and lane in R0", "; ".join(turned))


def check_pin_channels(check, block, legal_cells):
    core = box_of(block, block.getCoreArea())
    blocks = [(inst.getName(), box_of(block, inst.getBBox())) for inst in macros(block)]
    rows = [box_of(block, row.getBBox()) for row in block.getRows()]
    for name, box in blocks:
        if name.startswith("u_lane"):
            continue
        channel = (box[0] - PIN_CHANNEL, box[1], box[0], box[3])
        keepout = (box[0] - PIN_CHANNEL, box[1] - MACRO_KEEPOUT_SOUTH, box[2], box[3])
        blocked = [other for other, other_box in blocks if other != name and overlaps(channel, other_box)]
        blocked += ["a row"] if any(overlaps(channel, row) for row in rows) else []
        blocked += ["the core edge"] if channel[0] < core[0] - 1e-6 else []
        check.expect(not blocked, f"pin channel of {name} is at least {PIN_CHANNEL} um",
                     f"pin channel of {name} is narrower than {PIN_CHANNEL} um ({', '.join(blocked)})")
        if legal_cells is None:
            continue
        inside = [cell for cell, cell_box in legal_cells if overlaps(keepout, cell_box)]
        check.expect(not inside, f"keep-out of {name} is free",
                     f"{len(inside)} cells in the keep-out of {name}, {', '.join(inside[:3])}")


def check_pin_sides(check, block, sides):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [side for side, pattern in sides if re.search(pattern, name)]
        actual = pin_side(block, bterm)
        if len(expected) != 1:
            wrong.append(f"{name} belongs to no planned edge")
        elif actual != {expected[0]}:
            wrong.append(f"{name} is on the {'/'.join(sorted(actual)) or 'no'} edge, "
                         f"not the {expected[0]} edge")
    for line in wrong[:20]:
        check.expect(False, "", line)
    check.expect(not wrong, "every pin on its planned edge", f"{len(wrong)} pins off their edge")


def placed_cells(block):
    return [(inst.getName(), box_of(block, inst.getBBox())) for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"
            and inst.isPlaced()]


def passes_through(net):
    """The one buffer, inverter or output gate that a scan net feeds, if any."""
    cells = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()
             and re.match(r"(BUF|HB|INV|AND2)", iterm.getInst().getMaster().getName())]
    return cells[0] if len(cells) == 1 else None


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if outputs else None


def from_scan_enable(net):
    """Whether a net is scan_en, or scan_en through the buffers that repair added."""
    for _ in range(16):
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def trace_chain(block, bit):
    """Scan flops of one chain, traced back from its scan_out port to its scan_in port."""
    port = block.findBTerm(f"scan_out[{bit}]")
    net, flops, seen = port.getNet() if port else None, [], set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if any(bterm.getName() == f"scan_in[{bit}]" for bterm in net.getBTerms()):
            return flops[::-1], True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops.append(inst.getName())
            net = inst.findITerm("SI").getNet()
        elif re.match(r"(BUF|HB|INV)", master):
            net = inst.findITerm("A").getNet()
        elif master.startswith("AND2"):
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()
                      and iterm.getNet() is not None and not from_scan_enable(iterm.getNet())]
            net = inputs[0] if len(inputs) == 1 else None
        else:
            break
    return flops[::-1], False


def check_scan(check, block, detailed):
    level = block.getName()
    chains = {}
    for bit in OWN_CHAINS[level]:
        flops, complete = trace_chain(block, bit)
        if flops or complete:
            chains[bit] = (flops, complete)
    if not detailed:
        print(f"note  scan chains are judged from detailed placement on; {len(chains)} traced here")
        return
    for bit in OWN_CHAINS[level]:
        flops, complete = chains.get(bit, ([], False))
        check.expect(bool(flops) and complete, f"chain {bit}: {len(flops)} flops from scan_in[{bit}]",
                     f"chain {bit} is broken {len(flops)} flops before scan_out[{bit}]")
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    chained = sum(len(flops) for flops, _ in chains.values())
    check.expect(chained == scan_flops, f"all {scan_flops} scan flops on the {len(chains)} chains",
                 f"{chained} of {scan_flops} scan flops on chains")
    if level == "tla_top":
        for lane in range(4):
            inst = block.findInst(f"u_lane{lane}")
            for bit in range(4):
                port = f"scan_in[{4 * lane + bit}]"
                net = block.findBTerm(port).getNet()
                for _ in range(8):
                    if net is None or any(iterm.getInst() == inst for iterm in net.getITerms()):
                        break
                    buffer = passes_through(net)
                    net = output_net(buffer) if buffer else None
                pin = inst.findITerm(f"scan_in[{bit}]")
                check.expect(net is not None and pin.getNet() == net,
                             f"{port} reaches u_lane{lane}", f"{port} does not reach u_lane{lane}")


def check_lane(check, floorplan, placed, detailed):
    used = utilization(floorplan)
    check.expect(abs(used - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {used:.2f}% (target {LANE_UTILIZATION} +- {UTILIZATION_TOLERANCE})",
                 f"floorplan utilization {used:.2f}% is off {LANE_UTILIZATION}% by more than "
                 f"{UTILIZATION_TOLERANCE}")
    core = box_of(placed, placed.getCoreArea())
    rams = [(inst.getName(), box_of(placed, inst.getBBox())) for inst in macros(placed)]
    low = [name for name, box in rams if core[3] - box[3] > 0.1]
    check.expect(len(rams) == 8 and not low, "eight macros in one row on the north edge",
                 f"{len(rams)} macros, off the north edge: {', '.join(low)}")
    bearer = [box[2] for name, box in rams if "bearer" in name]
    flow = [box[0] for name, box in rams if "flow" in name]
    check.expect(bearer and flow and max(bearer) < min(flow), "bearer group west of flow group",
                 "bearer and flow macros are mixed")
    check_pin_channels(check, placed, placed_cells(placed) if detailed else None)
    check_pin_sides(check, placed, LANE_PIN_SIDES)


def check_top(check, placed, detailed):
    die = box_of(placed, placed.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(height / width - TOP_ASPECT) <= ASPECT_TOLERANCE * TOP_ASPECT,
                 f"die {width:.1f} x {height:.1f} um, {height / width:.3f}:1 with long edges west and east",
                 f"die {width:.1f} x {height:.1f} um is not {TOP_ASPECT}:1 upright")
    lanes = [placed.findInst(f"u_lane{lane}") for lane in range(4)]
    if None in lanes:
        check.expect(False, "", "a lane instance is missing")
        return
    boxes = [box_of(placed, lane.getBBox()) for lane in lanes]
    check.expect(len({round(box[0], 3) for box in boxes}) == 1, "lanes in one column",
                 "lanes are not in one column")
    gaps = [boxes[0][1] - die[1]] + [boxes[i + 1][1] - boxes[i][3] for i in range(3)]
    check.expect(all(0 < gap <= TOP_CHANNEL for gap in gaps),
                 f"south and lane channels {', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {TOP_CHANNEL}",
                 f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um break the {TOP_CHANNEL} um limit "
                 "or the u_lane0-to-u_lane3 order")
    check_pin_channels(check, placed, placed_cells(placed) if detailed else None)
    check_pin_sides(check, placed, TOP_PIN_SIDES)

    middle = (die[1] + die[3]) / 2
    misplaced = []
    for bterm in placed.getBTerms():
        name = bterm.getName()
        y = pin_centre(placed, bterm)[1]
        link = re.match(r"desc(\d)_", name)
        if link and not boxes[int(link[1])][1] <= y <= boxes[int(link[1])][3]:
            misplaced.append(f"{name} is not at the height of u_lane{link[1]}")
        if re.match(r"^(evt_|clk$|rst_n$)", name) and abs(y - middle) > 15.0:
            misplaced.append(f"{name} is {y - middle:+.1f} um from mid-height")
    check.expect(not misplaced, "desc<i> pins beside u_lane<i>, evt, clk and rst_n at mid-height",
                 "; ".join(misplaced[:5]))

    # Unit positions are reported, not judged: placement sorts the units by
    # their connections, and only registers keep their unit's name.
    centres = {}
    for inst in placed.getInsts():
        unit = re.match(r"(u_ingress\d|u_xbar\d|u_rec_merge|u_evt_buffer|u_apb)\.", inst.getName())
        if unit and inst.isPlaced():
            x0, y0, x1, y1 = box_of(placed, inst.getBBox())
            centres.setdefault(unit[1], []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    for unit, points in sorted(centres.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        side = "west" if x < boxes[0][0] else "east" if x > boxes[0][2] else "lane column"
        print(f"note  {unit} registers centred at ({x:.0f}, {y:.0f}) um, {side}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, type=Path)
    parser.add_argument("--placed", required=True, type=Path)
    parser.add_argument("--detailed", action="store_true",
                        help="the database is legally placed and its scan chains are stitched")
    args = parser.parse_args()

    check = Check()
    _, floorplan = load(args.floorplan)
    db, placed = load(args.placed)
    level = placed.getName()
    print(f"{level}: {args.placed}")
    if level not in TOP_LAYER or floorplan.getName() != level:
        sys.exit(f"{args.placed} and {args.floorplan} are not one level of this design")

    check_layers(check, placed, db.getTech())
    check_orientation(check, placed)
    if level == "tla_lane":
        check_lane(check, floorplan, placed, args.detailed)
    else:
        check_top(check, placed, args.detailed)
    check_scan(check, placed, args.detailed)

    if check.failures:
        sys.exit(f"{level}: {len(check.failures)} floorplan or scan targets missed")
    print(f"{level}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
