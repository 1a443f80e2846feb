#!/usr/bin/env python3
"""Shift a pseudo-random stream through every scan chain of a placed netlist in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = sorted(Path("tb/macros").glob("*.sv"))
BENCH = Path("tb/scan_shift_tb.sv")
LANES = 4
LANE_CHAINS = 4
TAIL = 256
FLOP_DELAY_NS = 0.02
TABLE_ROW = re.compile(r"^(\d+)\s+\[(\d+)\]\s+(\w+)\s+(\d+)\s+(\d+)$")
SECTION = re.compile(r"^scan_in\[(\d+)\] to scan_out\[\1\] on (\w+), (\d+) flops$")
MEMBER = re.compile(r"^\s*(\d+) \S+$")
CELL_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")


class CheckError(Exception):
    pass


def read_chains(path, level):
    """Chains of a scan_stitch report as {bit: (clock, length, inversions)}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"chain report: {error}") from error
    if not lines or not lines[0].startswith(f"Scan chains of {level},"):
        raise CheckError(f"{path} is not a chain report of {level}")

    # Prose lines may stand only ahead of the table
    chains = {}
    members = {}
    section = None
    in_table = False
    seen_table = False
    for number, line in enumerate(lines[1:], start=2):
        text = line.strip()
        if not text:
            in_table = False
            continue
        if text.split() == ["chain", "bit", "clock", "length", "inversions"] and not seen_table:
            in_table = seen_table = True
            continue
        if not seen_table:
            continue
        row = TABLE_ROW.match(text)
        if in_table and row:
            if int(row[2]) in chains:
                raise CheckError(f"{path} line {number} repeats scan_in[{row[2]}]")
            chains[int(row[2])] = (row[3], int(row[4]), int(row[5]))
            continue
        header = SECTION.match(text)
        if header:
            section = int(header[1])
            if section in members:
                raise CheckError(f"{path} line {number} repeats the flop list of scan_in[{section}]")
            members[section] = [header[2], int(header[3]), 0]
            continue
        if section is not None and MEMBER.match(line):
            members[section][2] += 1
            continue
        raise CheckError(f"{path} line {number} is not understood: '{text[:80]}'")

    if not chains:
        raise CheckError(f"{path} has no chain table")
    for bit, (clock, length, _) in chains.items():
        if bit not in members:
            raise CheckError(f"{path} has no flop list for scan_in[{bit}]")
        listed_clock, listed_length, counted = members[bit]
        if (listed_clock, listed_length, counted) != (clock, length, length):
            raise CheckError(f"{path}: scan_in[{bit}] is {clock}/{length} in the table, but its list says "
                             f"{listed_clock}/{listed_length} with {counted} flops")
    extra = set(members) - set(chains)
    if extra:
        raise CheckError(f"{path} lists flops of chains missing from its table: {sorted(extra)}")
    return chains


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired as error:
            raise CheckError(f"{command[0]} ran past {timeout} s (see {log})") from error
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}") from error


def write_netlist(odb, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    log = work / "write_netlist.log"
    netlist.unlink(missing_ok=True)
    status = run(["openroad", "-no_init", "-exit", str(script)], log, 600)
    if status or not netlist.exists():
        raise CheckError(f"openroad could not write {netlist} from {odb} (see {log})")


def cell_models(netlists, work):
    """Copies of the kit's models for every threshold flavor in use, with a clock-to-QN delay on SDFH.

    The kit's models have no delays, and a clock that passes buffers or a gate
    reaches its flops some delta cycles after an unbuffered one. The 20 ps on
    QN keeps a chain from depending on the order in which Icarus evaluates
    events within one clock edge.
    """
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match:
                    used.add(match[1])
    flavors = sorted({name.rsplit("_", 1)[1] for name in used})
    sources = sorted(MODEL_DIR.glob("asap7sc7p5t_*.v")) + [MODEL_DIR / "empty.v"]
    missing_sources = [str(path) for path in sources if not path.exists()]
    if missing_sources or len(sources) < 2:
        raise CheckError(f"cell models missing under {MODEL_DIR}: {missing_sources}")

    models = []
    defined = set()
    model_dir = work / "models"
    model_dir.mkdir(exist_ok=True)
    for flavor in flavors:
        for source in sources:
            text = source.read_text()
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            text, delayed = re.subn(r"buf \(QN, int_fwire_IQN\);", f"buf #({FLOP_DELAY_NS}) (QN, int_fwire_IQN);",
                                    text)
            scan_flops = len(re.findall(r"^module SDFH", text, flags=re.M))
            if delayed < scan_flops:
                raise CheckError(f"{source}: the QN output of {scan_flops - delayed} SDFH models was not found")
            defined.update(re.findall(r"^module (\w+)", text, flags=re.M))
            copy = model_dir / f"{flavor}_{source.name}"
            copy.write_text(text)
            models.append(copy)
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    return models


def lane_instances(netlist):
    found = re.findall(r"^\s*tla_lane\s+(\S+)\s*\(", Path(netlist).read_text(), flags=re.M)
    expected = [f"u_lane{index}" for index in range(LANES)]
    if sorted(found) != expected:
        raise CheckError(f"{netlist} instantiates tla_lane as {found or 'nothing'}, expected {expected}")


def arrival(sent, seen, length, minimum_window):
    """Delay and inversion at which the stream sent reappears in the stream seen, or None."""
    cycles = len(seen)
    inverted = "".join("1" if bit == "0" else "0" for bit in sent)
    expected_first = [length] if length < cycles else []
    for delay in expected_first + list(range(cycles - minimum_window + 1)):
        tail = seen[delay:]
        if tail == sent[:cycles - delay]:
            return delay, 0
        if tail == inverted[:cycles - delay]:
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tla_lane", "tla_top"])
    parser.add_argument("--netlist", help="netlist of the level, else written from --odb")
    parser.add_argument("--odb")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--lane-netlist", help="netlist of tla_lane, for the top, else written from --lane-odb")
    parser.add_argument("--lane-odb")
    parser.add_argument("--lane-chains", help="scan_chains.txt of tla_lane, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top = args.level == "tla_top"
    try:
        # Netlists
        if args.netlist:
            netlist = Path(args.netlist)
        elif args.odb:
            netlist = work / f"{args.level}.v"
            write_netlist(args.odb, netlist, work)
        else:
            raise CheckError("give --netlist or --odb")
        netlists = [netlist]
        if top:
            if args.lane_netlist:
                lane_netlist = Path(args.lane_netlist)
            elif args.lane_odb:
                lane_netlist = work / "tla_lane.v"
                write_netlist(args.lane_odb, lane_netlist, work)
            else:
                raise CheckError("the top needs --lane-netlist or --lane-odb")
            if not args.lane_chains:
                raise CheckError("the top needs --lane-chains")
            netlists.append(lane_netlist)
        for path in netlists + [BENCH] + MACRO_MODELS:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        if len(MACRO_MODELS) < 2:
            raise CheckError("the macro models under tb/macros are missing")

        # Chains, the lanes' at bits 4k to 4k+3 of the top
        chains = read_chains(args.chains, args.level)
        if top:
            lane_instances(netlist)
            lane_chains = read_chains(args.lane_chains, "tla_lane")
            for lane in range(LANES):
                for bit, entry in lane_chains.items():
                    chains[lane * LANE_CHAINS + bit] = entry
        width = 21 if top else LANE_CHAINS
        if sorted(chains) != list(range(width)):
            raise CheckError(f"the reports cover scan bits {sorted(chains)}, expected 0 to {width - 1}")

        # Stimulus
        cycles = max(length for _, length, _ in chains.values()) + TAIL
        generator = random.Random(args.seed)
        streams = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in chains}
        stimulus = work / "stimulus.txt"
        stimulus.write_text("".join("".join(streams[bit][cycle] for bit in reversed(range(width))) + "\n"
                                    for cycle in range(cycles)))

        # Compile and run
        models = cell_models(netlists, work)
        binary = work / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"]
        if top:
            command.append("-DTOP_LEVEL")
        command += [str(BENCH)] + [str(path) for path in models + MACRO_MODELS + netlists]
        if run(command, work / "compile.log", args.timeout):
            print((work / "compile.log").read_text()[-3000:])
            raise CheckError("iverilog failed")
        response = work / "response.txt"
        response.unlink(missing_ok=True)
        command = ["vvp", "-n", str(binary), f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"]
        if run(command, work / "simulate.log", args.timeout):
            print((work / "simulate.log").read_text()[-3000:])
            raise CheckError("vvp failed")
        lines = response.read_text().splitlines() if response.exists() else []
        if not lines or lines[-1] != f"end {cycles}" or len(lines) != cycles + 1:
            raise CheckError(f"the simulation stopped early ({len(lines)} lines in {response})")
        samples = lines[:-1]
        if any(len(sample) != width for sample in samples):
            raise CheckError(f"{response} holds a sample that is not {width} bits wide")
    except CheckError as error:
        print(f"FAIL scan shift of {args.level}: {error}")
        return 1

    # Compare each chain's output with its input
    print(f"Scan shift of {args.level}: {len(chains)} chains, {cycles} cycles at 100 MHz, "
          f"scan_en and test_mode at 1, seed {args.seed}")
    print(f"{'chain':<8} {'clock':<6} {'length':>7} {'inverts':>8} {'arrives':>8} {'inverted':>9}  result")
    failed = []
    for bit in sorted(chains):
        clock, length, inversions = chains[bit]
        seen = "".join(sample[width - 1 - bit] for sample in samples)
        found = arrival(streams[bit], seen, length, TAIL)
        if found is None:
            unknown = sum(1 for value in seen[length:] if value not in "01")
            arrives, inverted = "never", "-"
            result = f"FAIL, {unknown} unknown samples after {length} cycles" if unknown else "FAIL"
        else:
            delay, parity = found
            arrives, inverted = str(delay), "yes" if parity else "no"
            result = "PASS" if (delay, parity) == (length, inversions % 2) else "FAIL"
        if result != "PASS":
            failed.append(bit)
        print(f"{f'[{bit}]':<8} {clock:<6} {length:>7} {'odd' if inversions % 2 else 'even':>8} "
              f"{arrives:>8} {inverted:>9}  {result}")

    if failed:
        print(f"FAIL scan shift of {args.level}: chains {', '.join(f'[{bit}]' for bit in failed)}")
        return 1
    print(f"PASS scan shift of {args.level}: {len(chains)} chains, "
          f"{sum(length for _, length, _ in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
