#!/usr/bin/env python3
"""Fail on any instance of a kit cell that the restricted list removes."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer", "timeunit",
                "timeprecision"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)
MODULE = re.compile(rf"^module\s+({IDENTIFIER})")


class ParseError(Exception):
    pass


def statements(text):
    """Split Verilog into statements, keeping escaped names (which may hold ';') whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield " ".join("".join(current).split())
            current = []
        else:
            current.append(char)
        index += 1
    rest = " ".join("".join(current).split())
    for word in rest.split():
        if word != "endmodule":
            raise ParseError(f"unterminated statement near '{rest[:60]}'")
        yield word


def instances(text):
    """Every instance as (module, cell, name). Anything else but a declaration raises ParseError."""
    modules = []
    found = []
    module = None
    for statement in statements(text):
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = MODULE.match(statement)
        if header:
            if module is not None:
                raise ParseError(f"module {header[1]} opens inside {module}")
            module = header[1]
            modules.append(module)
            continue
        if module is None:
            raise ParseError(f"statement outside a module: '{statement[:60]}'")
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"in {module}: cannot read '{statement[:80]}'")
        found.append((module, match[1], match[2]))
    if module is not None:
        raise ParseError(f"module {module} has no endmodule")
    if not modules:
        raise ParseError("no module found")
    return modules, found


def read_list(path):
    try:
        return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    except OSError as error:
        sys.exit(f"error: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--allowed", default="build/cells/allowed.txt")
    parser.add_argument("--dont-use", default="build/cells/dont_use.txt")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block that the netlist instantiates without a definition")
    args = parser.parse_args()

    allowed = read_list(args.allowed)
    removed = read_list(args.dont_use)
    if not allowed or not removed:
        sys.exit("error: the restricted cell list is empty")
    try:
        modules, found = instances(Path(args.netlist).read_text())
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    except ParseError as error:
        print(f"FAIL {args.netlist}: not a netlist that this check can read ({error})")
        return 1

    off_list = []
    unknown = []
    counts = Counter()
    for module, cell, name in found:
        if cell in modules or cell in args.block:
            continue
        counts[cell] += 1
        if cell in allowed:
            continue
        if cell in removed or "_ASAP7_75t_" in cell:
            off_list.append((module, cell, name))
        else:
            unknown.append((module, cell, name))

    kit_instances = sum(counts.values())
    for module, cell, name in off_list:
        print(f"off-list: {module}/{name} ({cell})")
    for module, cell, name in unknown:
        print(f"unknown cell: {module}/{name} ({cell})")
    if off_list or unknown or kit_instances == 0:
        print(f"FAIL {args.netlist}: {len(off_list)} off-list and {len(unknown)} unknown "
              f"of {kit_instances} cell instances")
        return 1
    print(f"PASS {args.netlist}: {kit_instances} cell instances of {len(counts)} types, all on the list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
