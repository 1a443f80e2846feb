#!/usr/bin/env python3
"""Logic patch for a functional ECO, from the old and the new synthesized netlist.

Both netlists come from flow/synth.tcl, so registers keep the names of their
RTL bits. An endpoint (a register or clock gate input, a macro or lane input,
an output port) has changed when its fan-in cone differs in structure between
the two netlists, or is new. The cones of the changed endpoints are written
out from the new netlist, with every leaf (a register output, a macro or lane
output, an input port) named so that the ECO script can find it in the
routed database.
"""

import argparse
import glob
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")


def read_liberty(paths):
    """Output pins of every cell in the Liberty files, with their functions"""
    outputs = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


def python_function(expression):
    """A Liberty function as a Python expression over integers of any width"""
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, "<liberty>", "eval")


class Term:
    """A Boolean term in SMT-LIB, built by evaluating a Liberty function"""

    def __init__(self, text):
        self.text = text

    def __invert__(self):
        return Term(f"(not {self.text})")

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")


class Prover:
    """Equivalence queries on cones, answered by z3 in one run"""

    def __init__(self):
        self.lines = ["(set-option :produce-models false)"]
        self.names = {}
        self.queries = []

    def symbol(self, key):
        if key not in self.names:
            self.names[key] = f"s{len(self.names)}"
        return self.names[key]

    def leaf(self, key):
        new = key not in self.names
        name = self.symbol(key)
        if new:
            if key.startswith("const:"):
                self.lines.append(f"(define-fun {name} () Bool {'true' if key.endswith('1') else 'false'})")
            else:
                self.lines.append(f"(declare-const {name} Bool)")
        return name

    def define(self, key, master, pin, inputs, compiled):
        name = self.symbol(key)
        if TIE.match(master):
            body = "true" if master.startswith("TIEHI") else "false"
        else:
            body = eval(compiled, {}, {pin_name: Term(symbol) for pin_name, symbol in inputs.items()}).text
        self.lines.append(f"(define-fun {name} () Bool {body})")
        return name

    def differ(self, label, first, second):
        self.queries.append(label)
        self.lines.append(f"(push 1)(assert (distinct {first} {second}))(check-sat)(pop 1)")

    def run(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(self.queries) or set(answers) - {"sat", "unsat"}:
            raise SystemExit(f"cones: z3 gave {len(answers)} answers for {len(self.queries)} queries "
                             f"(exit {result.returncode}): {result.stderr[-500:]}{result.stdout[-500:]}")
        return dict(zip(self.queries, (answer == "sat" for answer in answers)))


def read_netlist(path):
    """Cells, pin connections, ports and aliases of a flat structural netlist"""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"cones: no module in {path}")
    body = module.group(3)
    ports = {}
    widths = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                           body, re.M):
        if msb:
            widths[name] = (int(msb), int(lsb))
        if kind != "wire":
            ports[name] = kind

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(bits(part))
            return result
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        name = expression
        if name in widths and not re.search(r"\[\d+\]$", name):
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name.strip()

    cells = {}
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            pin_bits = [clean(bit) for bit in bits(clean(expression))] if expression.strip() else []
            if len(pin_bits) == 1:
                connections[pin] = pin_bits[0]
            else:
                for index, bit in enumerate(reversed(pin_bits)):
                    connections[f"{pin}[{index}]"] = bit
        cells[clean(name)] = (master, connections)

    aliases = []
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        left_bits = [clean(bit) for bit in bits(clean(left))]
        right_bits = [clean(bit) for bit in bits(clean(right))]
        aliases.extend(zip(left_bits, right_bits))
    port_bits = {}
    for name, kind in ports.items():
        for bit in bits(name):
            port_bits[clean(bit)] = kind
    return cells, port_bits, aliases


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, outputs, functions):
        self.cells, self.ports, aliases = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # An assigned port keeps the port's name
        for left, right in aliases:
            a, b = find(left), find(right)
            if a == b:
                continue
            if a in self.ports and b not in self.ports:
                a, b = b, a
            parent[a] = b
        self.find = find
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            if master not in outputs:
                raise SystemExit(f"cones: no Liberty view for {master} ({name})")
            for pin, net in connections.items():
                net = find(net)
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return pin in self.outputs[master] or base in self.outputs[master]

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or "_ASAP7_" not in master

    def endpoints(self):
        """Inputs of registers, clock gates, macros and lanes, and output ports"""
        found = []
        for name, (master, connections) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in connections.items():
                if not self.is_output(master, pin):
                    found.append(((name, pin), self.find(net)))
        for port, kind in self.ports.items():
            if kind == "output":
                found.append((("", port), self.find(port)))
        return found

    def leaf(self, net):
        """Name of a cone's leaf, or None for a net driven by logic"""
        if net.startswith("1'b"):
            return f"const:{net[-1]}"
        if net in self.ports and self.ports[net] == "input":
            return f"port:{net}"
        driver = self.driver.get(net)
        if driver is None:
            if net in self.ports:
                return f"port:{net}"
            return "undriven"
        if self.is_leaf_cell(driver[0]):
            return f"pin:{driver[0]}/{driver[1]}"
        return None

    def logic_order(self, nets):
        """Nets driven by logic in the cones of the given nets, each after its inputs"""
        order = []
        state = {}
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if state.get(current) == 2:
                    stack.pop()
                    continue
                if self.leaf(current) is not None:
                    state[current] = 2
                    stack.pop()
                    continue
                name, _ = self.driver[current]
                master, connections = self.cells[name]
                pending = [self.find(n) for pin, n in connections.items()
                           if not self.is_output(master, pin) and state.get(self.find(n)) != 2]
                if pending and state.get(current) != 1:
                    state[current] = 1
                    stack.extend(pending)
                    continue
                state[current] = 2
                order.append(current)
                stack.pop()
        return order

    def simulate(self, leaf_value, width):
        """Value of every net for the given leaf values, as integers of width bits"""
        mask = (1 << width) - 1
        values = {}
        order = self.logic_order(self.driver)
        for net in order:
            name, out_pin = self.driver[net]
            master, connections = self.cells[name]
            if TIE.match(master):
                values[net] = mask if master.startswith("TIEHI") else 0
                continue
            code = self.compiled(master, out_pin)
            scope = {}
            for pin, n in connections.items():
                if not self.is_output(master, pin):
                    n = self.find(n)
                    scope[pin] = values[n] if n in values else leaf_value(self.leaf(n))
            values[net] = eval(code, {}, scope) & mask
        return lambda net: values[net] if net in values else leaf_value(self.leaf(net))

    def prove_terms(self, prover, prefix, nets):
        """Defines the nets and their cones in the prover, and returns their symbols"""
        symbols = {}
        for net in self.logic_order(nets):
            name, out_pin = self.driver[net]
            master, connections = self.cells[name]
            inputs = {}
            for pin, other in connections.items():
                if self.is_output(master, pin):
                    continue
                other = self.find(other)
                if other not in symbols:
                    symbols[other] = prover.leaf(self.leaf(other))
                inputs[pin] = symbols[other]
            symbols[net] = prover.define(f"{prefix}:{net}", master, out_pin, inputs,
                                         None if TIE.match(master) else self.compiled(master, out_pin))
        for net in nets:
            if net not in symbols:
                symbols[net] = prover.leaf(self.leaf(net))
        return symbols

    def compiled(self, master, pin):
        key = (master, pin)
        if not hasattr(self, "_compiled"):
            self._compiled = {}
        if key not in self._compiled:
            if key not in self.functions:
                raise SystemExit(f"cones: no Liberty function for {master}/{pin}")
            self._compiled[key] = python_function(self.functions[key])
        return self._compiled[key]

    def cone(self, nets):
        """Logic cells that drive the nets, back to the leaves"""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, connections = self.cells[name]
            for pin, n in connections.items():
                if not self.is_output(master, pin):
                    stack.append(self.find(n))
        return cells


READ_ENDPOINT = re.compile(r"^u_apb\.response_data\[(\d+)\]\$\w+$")


def find_register(netlist, pattern):
    """The one register whose name matches"""
    names = [name for name in netlist.cells if re.fullmatch(pattern, name) and netlist.is_leaf_cell(name)]
    if len(names) != 1:
        raise SystemExit(f"cones: {len(names)} registers match {pattern}")
    return names[0]


def read_patch_ports(new):
    """Leaf of each input bit of the read multiplexer's patch"""
    ports = {}
    response = {int(READ_ENDPOINT.match(name).group(1)): name for name in new.cells if READ_ENDPOINT.match(name)}
    if sorted(response) != list(range(32)):
        raise SystemExit("cones: the response bank is not 32 registers")
    for bit, name in response.items():
        ports[f"old_data[{bit}]"] = f"dpin:{name}/D"
    ports["finish_error"] = "dpin:" + find_register(new, r"u_apb\.response_error\$\w+") + "/D"
    ports["access_write_n"] = "pin:" + find_register(new, r"u_apb\.u_regs\.access_write\$\w+") + "/QN"
    for bit in (2, 3, 4):
        name = find_register(new, rf"u_apb\.u_regs\.access_word\[{bit}\]\$\w+")
        ports[f"access_word_n[{bit}]"] = f"pin:{name}/QN"
    for bit in (0, 1):
        name = find_register(new, rf"evt_count_select\[{bit}\]\$\w+")
        ports[f"select_n[{bit}]"] = f"pin:{name}/QN"
    for link in range(4):
        for bit in range(32):
            half, index = ("low", bit) if bit < 16 else ("high", bit - 16)
            name = find_register(new, rf"u_apb\.u_regs\.g_desc_stall\[{link}\]\.u_stall_count\.{half}\[{index}\]\$\w+")
            ports[f"count_n[{link * 32 + bit}]"] = f"pin:{name}/QN"
    return response, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--read-patch", required=True, help="synthesized patch of the read multiplexer")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=1024)
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    outputs, functions = read_liberty(paths)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)
    read = Netlist(args.read_patch, outputs, functions)
    mask = (1 << args.width) - 1

    def leaf_value(leaf, round_number):
        if leaf.startswith("const:"):
            return mask if leaf.endswith("1") else 0
        seed = hashlib.sha256(f"{round_number}:{leaf}".encode()).digest()
        return int.from_bytes((seed * (args.width // 256 + 1))[:args.width // 8], "little")

    # Random simulation of both netlists
    # The leaves carry the same names in both, so each gets the same values.
    old_values = []
    new_values = []
    for round_number in range(args.rounds):
        value = old.simulate(lambda leaf: leaf_value(leaf, round_number), args.width)
        old_values.append({net: value(net) for net in old.driver})
        value = new.simulate(lambda leaf: leaf_value(leaf, round_number), args.width)
        new_values.append({net: value(net) for net in new.driver})

    def new_value(net, round_number):
        leaf = new.leaf(net)
        return new_values[round_number][net] if leaf is None else leaf_value(leaf, round_number)

    def old_value(net, round_number):
        leaf = old.leaf(net)
        return old_values[round_number][net] if leaf is None else leaf_value(leaf, round_number)

    # Changed endpoints, proved by z3 on every endpoint that both netlists have
    old_endpoints = {key: net for key, net in old.endpoints()}
    new_endpoints = new.endpoints()
    work = Path(args.out).parent
    prover = Prover()
    common = [(key, net) for key, net in new_endpoints if key in old_endpoints]
    old_symbols = old.prove_terms(prover, "old", [old_endpoints[key] for key, _ in common])
    new_symbols = new.prove_terms(prover, "new", [net for _, net in common])
    for key, net in common:
        prover.differ(key, old_symbols[old_endpoints[key]], new_symbols[net])
    differs = prover.run(work / "endpoints.smt2")
    changed = []
    added = []
    for key, net in new_endpoints:
        name, pin = key
        if name and name not in old.cells:
            if name not in added:
                added.append(name)
            changed.append((key, net))
            continue
        if key not in old_endpoints:
            raise SystemExit(f"cones: endpoint {name}/{pin} is new on an old cell")
        if differs[key]:
            changed.append((key, net))
    removed = sorted(name for name in old.cells if old.is_leaf_cell(name) and name not in new.cells)
    if removed:
        raise SystemExit(f"cones: registers removed by the change: {removed[:5]}")

    # Cut points
    # A net of the new cone whose values equal those of an old logic net
    # is taken from the routed database. Nets of buffers are left out,
    # because the flow removes synthesis buffers.
    old_nets = {}
    for net, (name, _) in old.driver.items():
        if old.is_leaf_cell(name) or old.cells[name][0].startswith(("BUF", "TIE")):
            continue
        old_nets.setdefault(tuple(old_values[r][net] for r in range(args.rounds)), net)

    net_names = {}
    cells = {}
    cuts = set()

    def new_net_name(net, prefix):
        return net_names.setdefault((prefix, net), f"{prefix}{len(net_names)}")

    def reference(netlist, net, prefix):
        leaf = netlist.leaf(net)
        if leaf == "undriven":
            raise SystemExit(f"cones: net {net} of the patch has no driver")
        if leaf is not None:
            if leaf.startswith("pin:") and leaf[4:].split("/")[0] in added:
                return f"net:eco_{leaf[4:].split('/')[0]}"
            return leaf
        return "net:" + new_net_name(net, prefix)

    stack = []
    read_response, read_ports = read_patch_ports(new)
    endpoints = []
    read_endpoints = 0
    for (name, pin), net in changed:
        if name in added:
            stack.append(net)
            continue
        match = READ_ENDPOINT.match(name)
        if match and pin == "D":
            endpoints.append({"inst": name, "pin": pin,
                              "net": reference(read, read.find(f"new_data[{match.group(1)}]"), "eco_read_net_")})
            read_endpoints += 1
            continue
        endpoints.append({"inst": name, "pin": pin, "net": None, "new_net": net})
        stack.append(net)

    # New cones, cut at old nets
    # A cut found by simulation stands only once z3 has proved it.
    start_nets = list(stack)
    refused = set()
    while True:
        cut_of = {}
        cells = {}
        seen = set()
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            if net in seen or new.leaf(net) is not None:
                continue
            seen.add(net)
            signature = tuple(new_values[r][net] for r in range(args.rounds))
            if signature in old_nets and net not in refused:
                cut_of[net] = old_nets[signature]
                continue
            name, _ = new.driver[net]
            if name in cells:
                continue
            master, connections = new.cells[name]
            cells[name] = (master, connections)
            for pin, other in connections.items():
                if not new.is_output(master, pin):
                    stack.append(new.find(other))
        prover = Prover()
        old_symbols = old.prove_terms(prover, "old", list(cut_of.values()))
        new_symbols = new.prove_terms(prover, "new", list(cut_of))
        for net, old_net in cut_of.items():
            prover.differ(net, new_symbols[net], old_symbols[old_net])
        wrong = {net for net, sat in prover.run(work / "cuts.smt2").items() if sat}
        if not wrong:
            break
        refused |= wrong

    def cone_reference(net):
        if net in cut_of:
            cuts.add(cut_of[net])
            return f"old:{cut_of[net]}"
        return reference(new, net, "eco_net_")

    patch_cells = []
    for name in sorted(cells):
        master, connections = cells[name]
        patch_cells.append({"name": f"eco_{name}", "master": master,
                            "pins": {pin: cone_reference(new.find(net)) for pin, net in sorted(connections.items())}})
    for name in sorted(read.cells):
        master, connections = read.cells[name]
        pins = {}
        for pin, net in sorted(connections.items()):
            net = read.find(net)
            leaf = read.leaf(net)
            if leaf is not None and leaf.startswith("port:"):
                port = leaf[5:]
                if port not in read_ports:
                    raise SystemExit(f"cones: read patch port {port} has no leaf")
                port_leaf = read_ports[port]
                stall = re.match(r"pin:(.*)/QN$", port_leaf)
                pins[pin] = f"net:eco_{stall.group(1)}" if stall and stall.group(1) in added else port_leaf
            else:
                pins[pin] = reference(read, net, "eco_read_net_")
        patch_cells.append({"name": f"eco_read_{name}", "master": master, "pins": pins})
    for endpoint in endpoints:
        if endpoint["net"] is None:
            endpoint["net"] = cone_reference(endpoint.pop("new_net"))

    flops = []
    for name in added:
        master, connections = new.cells[name]
        pins = {}
        for pin, net in sorted(connections.items()):
            net = new.find(net)
            pins[pin] = f"net:eco_{name}" if new.is_output(master, pin) else cone_reference(net)
        flops.append({"name": name, "master": master, "pins": pins})

    # Proof of the patch on the old netlist
    # Every changed endpoint of the old netlist with the patch must equal
    # the new netlist's, for every value of the leaves.
    prover = Prover()
    old_refs = set()
    for cell in patch_cells + flops:
        for ref in cell["pins"].values():
            kind, _, body = ref.partition(":")
            if kind == "old":
                old_refs.add(body)
            elif kind == "dpin":
                inst, pin = body.rsplit("/", 1)
                old_refs.add(old.find(old.cells[inst][1][pin]))
    old_symbols = old.prove_terms(prover, "old", sorted(old_refs))
    new_symbols = new.prove_terms(prover, "new", [net for _, net in changed])
    patch_symbols = {}

    def symbol_of(ref):
        kind, _, body = ref.partition(":")
        if kind == "net":
            if body.startswith("eco_") and body[4:] in added:
                return prover.leaf(f"pin:{body[4:]}/QN")
            return patch_symbols[body]
        if kind == "old":
            return old_symbols[body]
        if kind == "dpin":
            inst, pin = body.rsplit("/", 1)
            return old_symbols[old.find(old.cells[inst][1][pin])]
        return prover.leaf(ref)

    for cell in topological(patch_cells, new):
        inputs = {pin: symbol_of(ref) for pin, ref in cell["pins"].items() if not new.is_output(cell["master"], pin)}
        for pin, ref in cell["pins"].items():
            if new.is_output(cell["master"], pin):
                patch_symbols[ref[4:]] = prover.define(f"patch:{ref}", cell["master"], pin, inputs,
                                                        None if TIE.match(cell["master"]) else new.compiled(cell["master"], pin))
    for (name, pin), net in changed:
        if name in added:
            ref = next(flop for flop in flops if flop["name"] == name)["pins"][pin]
        else:
            ref = next(e for e in endpoints if e["inst"] == name and e["pin"] == pin)["net"]
        prover.differ((name, pin), symbol_of(ref), new_symbols[net])
    mismatches = sorted(f"{name}/{pin}" for (name, pin), sat in prover.run(work / "patch.smt2").items() if sat)
    if mismatches:
        raise SystemExit(f"cones: the patch differs from the new netlist at {len(mismatches)} endpoints, "
                         f"first {mismatches[:5]}")

    patch = {"flops": flops, "cells": patch_cells, "endpoints": endpoints}
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"old netlist {args.old}: {len(old.cells)} cells\n")
        handle.write(f"new netlist {args.new}: {len(new.cells)} cells\n")
        handle.write(f"endpoints compared by z3: {len(common)}, cut points from {args.rounds} rounds of {args.width} random values, each proved\n")
        handle.write(f"new registers {len(flops)}\n")
        handle.write(f"changed endpoints of old cells {len(endpoints)}, {read_endpoints} of them on the read patch\n")
        handle.write(f"logic cells of the patch {len(patch_cells)}, {len(read.cells)} of them in the read patch\n")
        handle.write(f"old nets reused as cut points {len(cuts)}\n")
        handle.write("z3 proves the old netlist with the patch equal to the new netlist at every changed endpoint\n")
        for endpoint in endpoints:
            handle.write(f"  changed {endpoint['inst']}/{endpoint['pin']}\n")
    print(Path(args.report).read_text(), end="")


def topological(cells, netlist):
    """Patch cells in order of evaluation"""
    driver = {}
    for index, cell in enumerate(cells):
        for pin, ref in cell["pins"].items():
            if netlist.is_output(cell["master"], pin):
                driver[ref] = index
    order, state = [], {}
    for start in range(len(cells)):
        stack = [start]
        while stack:
            index = stack[-1]
            if state.get(index) == 2:
                stack.pop()
                continue
            cell = cells[index]
            pending = [driver[ref] for pin, ref in cell["pins"].items()
                       if not netlist.is_output(cell["master"], pin) and ref in driver and state.get(driver[ref]) != 2]
            if pending and state.get(index) != 1:
                state[index] = 1
                stack.extend(pending)
                continue
            state[index] = 2
            order.append(cell)
            stack.pop()
    return order


if __name__ == "__main__":
    sys.exit(main())
