#!/usr/bin/env python3
"""Read the hand-off GDS of each level back in KLayout."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def read(path, level):
    """Top cell, size and shape count of one GDS, or the reason it fails."""
    if not path.is_file() or path.stat().st_size == 0:
        return None, f"{path} is missing or empty"
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return None, f"{path} does not read: {error}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return None, f"{path} has top cells {tops}, not {level}"
    top = layout.top_cell()
    box = top.dbbox()
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    if box.empty() or shapes == 0:
        return None, f"{path} has an empty top cell"
    return (layout, top, box, shapes), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    views = {}
    for level in ("tla_lane", "tla_top"):
        view, error = read(args.handoff / level / f"{level}.gds", level)
        if error:
            failures.append(error)
            continue
        layout, top, box, shapes = view
        views[level] = view
        print(f"{level}.gds: top cell {level}, {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells, {shapes} shapes in the top cell")

    # The top's GDS carries the lane's layout, placed four times
    if "tla_top" in views:
        layout, top, _, _ = views["tla_top"]
        lane = layout.cell("tla_lane")
        placed = 0
        if lane is not None:
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == lane.cell_index())
        if placed != 4:
            failures.append(f"tla_top.gds places tla_lane {placed} times, not 4")
        elif "tla_lane" in views:
            own = views["tla_lane"][2]
            inside = lane.dbbox()
            if abs(inside.width() - own.width()) > 0.001 or abs(inside.height() - own.height()) > 0.001:
                failures.append(f"tla_lane in tla_top.gds is {inside.width():.3f} x {inside.height():.3f} um, "
                                f"the lane's own GDS {own.width():.3f} x {own.height():.3f} um")
            else:
                print("tla_top.gds: tla_lane placed 4 times, as large as tla_lane.gds")

    for failure in failures:
        print(f"FAIL hand-off GDS: {failure}")
    if failures:
        return 1
    print("PASS hand-off GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
