#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

# STA prints these for a constraint whose object list came back empty
UNMATCHED = re.compile(
    r"\[WARNING STA-\d+\] .*(not found|no valid objects specified)")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]|^Error: ")


def digest(command, env, inputs):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for name in sorted(env):
        sha.update(f"\0{name}={env[name]}".encode())
    for path in inputs:
        sha.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def scan_log(log):
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        if UNMATCHED.search(line) or ERROR.search(line):
            problems.append(line)
    return problems


def read_png(path):
    data = path.read_bytes()
    chunks, offset = {}, 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        chunks.setdefault(kind, b"")
        chunks[kind] += data[offset + 8:offset + 8 + length]
        offset += 12 + length
    width, height, depth, colour = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA pictures are handled")
    raw = zlib.decompress(chunks[b"IDAT"])
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        row = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = row[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                row[x] = (row[x] + left) & 255
            elif kind == 2:
                row[x] = (row[x] + up) & 255
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                best = min((abs(guess - left), 0, left), (abs(guess - up), 1, up),
                           (abs(guess - corner), 2, corner))[2]
                row[x] = (row[x] + best) & 255
        rows.append([tuple(row[x:x + 3]) for x in range(0, stride, channels)])
        previous = row
    return width, height, rows


def shrink_picture(path, limit=200_000):
    """Halve the picture and map it to a palette until it is under the limit.

    OpenROAD draws no standard cell below about one row per pixel, so the
    placement is drawn sharp and then averaged here into shades of grey.
    """
    if path.stat().st_size <= limit:
        return
    width, height, rows = read_png(path)
    while path.stat().st_size > limit:
        if width < 200:
            raise ValueError(f"{path}: cannot bring the picture under {limit} bytes")
        width, height = width // 2, height // 2
        rows = [[tuple(sum(rows[2 * y + j][2 * x + i][c] for i in (0, 1) for j in (0, 1)) // 4
                       for c in range(3)) for x in range(width)] for y in range(height)]
        palette, lines = {}, bytearray()
        for row in rows:
            lines.append(0)
            for pixel in row:
                key = tuple(c & 0xF0 for c in pixel)
                if key not in palette and len(palette) < 256:
                    palette[key] = len(palette)
                lines.append(palette.get(key, 0))
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        chunks = [(b"IHDR", header), (b"PLTE", b"".join(bytes(key) for key in palette)),
                  (b"IDAT", zlib.compress(bytes(lines), 9)), (b"IEND", b"")]
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for kind, body in chunks:
                handle.write(struct.pack(">I", len(body)) + kind + body)
                handle.write(struct.pack(">I", zlib.crc32(kind + body)))


def gate(path):
    """Database checks on a checkpoint: legal macros and connected supplies."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    grid = max(db.getTech().getManufacturingGrid(), 1)
    die = block.getDieArea()
    problems = []

    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                problems.append(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} "
                                f"is not on a {kind.lower()} net")

    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            problems.append(f"macro {name} is not placed")
            continue
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax()
                and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
            problems.append(f"macro {name} lies outside the die")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"macro {name} is off the manufacturing grid")
    for i, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[i + 1:]:
            b = second.getBBox()
            if (a.xMin() < b.xMax() and b.xMin() < a.xMax()
                    and a.yMin() < b.yMax() and b.yMin() < a.yMax()):
                problems.append(f"macros {first.getName()} and {second.getName()} overlap")
    return problems


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--gate":
        problems = gate(Path(sys.argv[2]))
        for line in problems:
            print(f"gate: {line}")
        sys.exit(1 if problems else 0)

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--output", action="append", required=True, type=Path)
    parser.add_argument("--input", action="append", default=[], type=Path)
    parser.add_argument("--env", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    env = dict(item.split("=", 1) for item in args.env)
    missing = [str(path) for path in args.input if not path.is_file()]
    if missing:
        sys.exit(f"{args.name}: missing input {', '.join(missing)}")

    stamp = args.output[0].with_name(args.output[0].name + ".sha256")
    current = digest(command, env, args.input)
    if (stamp.is_file() and stamp.read_text().strip() == current
            and all(path.is_file() for path in args.output)):
        print(f"{args.name}: inputs unchanged, {args.output[0]} kept")
        return

    stamp.unlink(missing_ok=True)
    for path in args.output:
        path.unlink(missing_ok=True)
    args.log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.name}: running, log in {args.log}")
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **env})

    problems = scan_log(args.log)
    if result.returncode != 0:
        problems.append(f"command exited with {result.returncode}")
    for path in args.output:
        if not path.is_file():
            problems.append(f"{path} was not written")
        elif path.suffix == ".png":
            try:
                shrink_picture(path)
            except (ValueError, KeyError, zlib.error) as error:
                problems.append(str(error))
        elif path.suffix == ".odb" and not problems:
            checked = subprocess.run(
                ["openroad", "-python", "-no_init", "-exit", __file__, "--gate", str(path)],
                capture_output=True, text=True)
            problems += [line for line in checked.stdout.splitlines() if line.startswith("gate:")]
            if checked.returncode != 0 and not problems:
                problems.append(f"database check of {path} failed to run")

    if problems:
        tail = args.log.read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        for line in problems[:20]:
            print(f"{args.name}: {line}")
        if len(problems) > 20:
            print(f"{args.name}: and {len(problems) - 20} more")
        # A failed checkpoint is kept for debugging, under a name no later stage reads
        for path in args.output:
            if path.is_file():
                path.replace(path.with_name(path.name + ".failed"))
        sys.exit(f"{args.name}: failed")

    stamp.write_text(current + "\n")
    print(f"{args.name}: done")


if __name__ == "__main__":
    main()
