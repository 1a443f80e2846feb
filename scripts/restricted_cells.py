#!/usr/bin/env python3
"""Build the restricted ASAP7 cell list from the installed kit."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(
    r"^(?P<function>[A-Z][A-Z0-9]*?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?"
    r"(?P<tag>[A-Za-z]*)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)
SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|statetable)\s*\(|clock_gating_integrated_cell", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.M)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def drive_strength(match):
    """x4 is 4, x1p5 is 1.5, xp33 is 0.33 (the 'p' stands for the decimal point)."""
    whole = match["whole"] or "0"
    fraction = match["fraction"] or "0"
    if not match["whole"] and not match["fraction"]:
        return None
    return float(f"{whole}.{fraction}")


def stack_height(function):
    """Tallest series stack of an AOI or OAI, from the digits of its name.

    AOI211 is three AND groups (of 2, 1 and 1 inputs) into a NOR: the NMOS
    stack is the largest group and the PMOS stack is the number of groups.
    OAI is the dual. Chained names such as A2O1A1I are folded left to right.
    """
    plain = re.fullmatch(r"(AOI|OAI)(\d+)", function)
    if plain:
        groups = [int(digit) for digit in plain[2]]
        return max(max(groups), len(groups))
    chained = re.fullmatch(r"((?:[AO]\d)+)I", function)
    if not chained:
        return None
    steps = re.findall(r"([AO])(\d)", chained[1])
    nmos = pmos = 0
    for index, (operator, count) in enumerate(steps):
        count = int(count)
        if index == 0:
            nmos, pmos = (count, 1) if operator == "A" else (1, count)
        elif operator == "A":
            nmos, pmos = nmos + count, max(pmos, 1)
        else:
            nmos, pmos = max(nmos, 1), pmos + count
    return max(nmos, pmos)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    liberty_files = sorted((platform / "lib" / "NLDM").glob("*.lib*"))
    lef_files = sorted((platform / "lef").glob("asap7sc7p5t_28_*.lef"))
    if not liberty_files or not lef_files:
        sys.exit(f"error: no Liberty or LEF under {platform}")

    # Liberty cells, unzipped copies for the tools
    (out / "lib").mkdir(parents=True, exist_ok=True)
    sequential = {}
    for path in liberty_files:
        text = read_text(path)
        unzipped = out / "lib" / path.name.removesuffix(".gz")
        if not unzipped.exists() or unzipped.stat().st_size != len(text.encode()):
            unzipped.write_text(text)
        starts = [(match.start(), match[1]) for match in LIBERTY_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            sequential[name] = sequential.get(name, False) or bool(SEQUENTIAL.search(text, start, end))
    if not sequential:
        sys.exit("error: no cells found in the Liberty files")

    # Fill, decap and tap cells have no Liberty view and stay as shipped
    physical = set()
    for path in lef_files:
        physical.update(LEF_MACRO.findall(path.read_text()))
    physical -= set(sequential)

    reasons = {}
    for name in sorted(sequential):
        match = CELL_NAME.match(name)
        if not match:
            continue
        why = []
        drive = drive_strength(match)
        if drive is not None and drive <= 0.5:
            why.append(f"drive {drive:g}")
        # The rule names the inverting AOI and OAI cells. AO and OA cells such
        # as AO211x2 are an AOI or OAI with an output stage and stay listed.
        height = stack_height(match["function"])
        if height is not None and height >= 3:
            why.append(f"{height}-high stack")
        if match["flavour"] == "SL" and sequential[name]:
            why.append("SLVT sequential")
        if why:
            reasons[name] = why

    allowed = sorted((set(sequential) | physical) - set(reasons))
    removed = sorted(reasons)
    (out / "allowed.txt").write_text("".join(f"{name}\n" for name in allowed))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in removed))
    (out / "removed.tsv").write_text("".join(f"{name}\t{', '.join(reasons[name])}\n" for name in removed))

    # Summary by rule, one line per cell family across flavours
    families = {}
    for name, why in reasons.items():
        base = name.rsplit("_ASAP7_75t_", 1)[0]
        if "SLVT sequential" in why and len(why) == 1:
            continue
        families.setdefault(", ".join(why), set()).add(base)
    print(f"kit cells: {len(sequential)} in Liberty, {len(physical)} physical only")
    for why in sorted(families):
        print(f"removed for {why}: {' '.join(sorted(families[why]))}")
    slvt = sorted(name for name, why in reasons.items() if why == ["SLVT sequential"])
    print(f"removed as SLVT flops, latches and clock gates: {len(slvt)}")
    print(f"allowed {len(allowed)}, removed {len(removed)}")


if __name__ == "__main__":
    main()
