#!/usr/bin/env python3
"""Hold-buffer area, SLVT share and the restricted list of one level's netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_cells import ParseError, instances  # noqa: E402

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
KIT_LEFS = [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [LEF_DIR / "fakeregfile_128x64.lef", LEF_DIR / "fakeram_256x64.lef"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

# repair_timing -hold names every buffer that it inserts hold<N>. The name,
# not the cell, marks a hold buffer, because repair_design also places HB
# delay cells (as load_slew<N>) to mend slew.
HOLD_NAME = re.compile(r"^hold")
DELAY_CELL = re.compile(r"^HB\d")


def read_lefs(paths):
    """{master: (class, width, height)} from the MACRO sections of the LEFs."""
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise SystemExit(f"FAIL budgets: {error}") from error
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, flags=re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, flags=re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, flags=re.M)
            if not kind or not size:
                raise SystemExit(f"FAIL budgets: {path}: MACRO {name} has no CLASS or SIZE")
            masters[name] = (kind[1], float(size[1]), float(size[2]))
    if not masters:
        raise SystemExit("FAIL budgets: no MACRO in the LEFs")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block that the netlist instantiates without a definition")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes; the kit's by default")
    parser.add_argument("--hold-limit", type=float, default=8.0, help="percent of cell area, exclusive")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells, inclusive")
    parser.add_argument("--allowed", default="build/cells/allowed.txt")
    parser.add_argument("--dont-use", default="build/cells/dont_use.txt")
    args = parser.parse_args()

    masters = read_lefs(args.lef or KIT_LEFS)
    try:
        modules, found = instances(Path(args.netlist).read_text())
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL budgets of {args.level}: {error}")
        return 1
    except ParseError as error:
        print(f"FAIL budgets of {args.level}: {args.netlist} is not a netlist that this check can read ({error})")
        return 1

    # Cells of this level
    # Taps, fill, macros and hardened blocks are no logic cells of the level.
    cells = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    other_delay_cells = 0
    slvt_cells = 0
    unknown = set()
    for _, cell, name in found:
        if cell in modules or cell in args.block:
            continue
        if cell not in masters:
            unknown.add(cell)
            continue
        kind, width, height = masters[cell]
        if kind in PHYSICAL_CLASSES or kind.startswith("BLOCK"):
            continue
        name = name.lstrip("\\")
        cells += 1
        area += width * height
        if cell.endswith("_ASAP7_75t_SL"):
            slvt_cells += 1
        if HOLD_NAME.match(name):
            hold_cells += 1
            hold_area += width * height
        elif DELAY_CELL.match(cell):
            other_delay_cells += 1
    if unknown:
        print(f"FAIL budgets of {args.level}: no LEF size for {', '.join(sorted(unknown))}")
        return 1
    if cells == 0:
        print(f"FAIL budgets of {args.level}: {args.netlist} holds no cell of the kit")
        return 1

    # Budgets
    hold_share = 100.0 * hold_area / area
    slvt_share = 100.0 * slvt_cells / cells
    hold_pass = hold_share < args.hold_limit
    slvt_pass = slvt_share <= args.slvt_limit
    print(f"Budgets of {args.level} from {args.netlist}")
    print(f"{'':<14} {'cells':>8} {'area um2':>11} {'share':>8}  {'limit':<17} result")
    print(f"{'logic cells':<14} {cells:>8} {area:>11.2f}")
    print(f"{'hold buffers':<14} {hold_cells:>8} {hold_area:>11.2f} {hold_share:>7.2f}%  "
          f"{f'under {args.hold_limit:g}% of area':<17} {'PASS' if hold_pass else 'FAIL'}")
    print(f"{'SLVT cells':<14} {slvt_cells:>8} {'':>11} {slvt_share:>7.2f}%  "
          f"{f'{args.slvt_limit:g}% of cells':<17} {'PASS' if slvt_pass else 'FAIL'}")
    if other_delay_cells:
        print(f"note: HB delay cells not named hold<N> are not counted ({other_delay_cells} of them)")

    # Restricted list
    command = [sys.executable, str(Path(__file__).resolve().parent / "check_cells.py"),
               "--allowed", args.allowed, "--dont-use", args.dont_use]
    for block in args.block:
        command += ["--block", block]
    listed = subprocess.run(command + [args.netlist], capture_output=True, text=True)
    report = (listed.stdout + listed.stderr).strip()
    print("\n".join(f"restricted list: {line}" for line in report.splitlines()) or "restricted list: no output")
    listed_pass = listed.returncode == 0 and "PASS" in listed.stdout

    failures = [label for label, passed in (("hold buffers", hold_pass), ("SLVT share", slvt_pass),
                                            ("restricted list", listed_pass)) if not passed]
    if failures:
        print(f"FAIL budgets of {args.level}: {', '.join(failures)}")
        return 1
    print(f"PASS budgets of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
