#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus, failing on any unknown control output once reset has acted."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CLOCK_GATE_MODEL = MODEL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = Path("tb/xcheck_tb.sv")
BENCH_TOPS = {"tla_top": "xcheck_top_tb", "tla_lane": "xcheck_lane_tb"}
DIAGNOSTIC = re.compile(r"^(\S+?):(\d+): (error|sorry|warning): (.*)$")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"{command[0]} ran past {timeout} s"
        except OSError as error:
            return None, f"{command[0]}: {error}"
    return status, Path(log).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BENCH_TOPS))
    parser.add_argument("--rtl", nargs="+", help="RTL files; rtl/*.sv by default")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = f"four-state check of {args.level}"
    rtl = [Path(path) for path in args.rtl] if args.rtl else sorted(Path("rtl").glob("*.sv"))
    macros = sorted(Path("tb/macros").glob("*.sv"))
    sources = [BENCH] + rtl + macros + [CLOCK_GATE_MODEL]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not rtl or len(macros) < 2:
        print(f"FAIL {label}: missing {', '.join(missing) or 'RTL or macro models'}")
        return 1

    # Compile
    # Icarus names constructs that it cannot handle fully with 'sorry'. Every
    # one in the RTL is listed, and any error fails the check.
    binary = work / f"{args.level}.vvp"
    status, log = run(["iverilog", "-g2012", "-o", str(binary), "-s", BENCH_TOPS[args.level]]
                      + [str(path) for path in sources], work / f"{args.level}_compile.log", args.timeout)
    if status is None:
        print(f"FAIL {label}: {log}")
        return 1
    rtl_names = {str(path) for path in rtl}
    notes = set()
    for line in log.splitlines():
        match = DIAGNOSTIC.match(line)
        if match and (match[3] == "error" or (match[3] == "sorry" and match[1] in rtl_names)):
            notes.add((match[1], int(match[2]), match[3], match[4]))
    for path, number, kind, text in sorted(notes):
        print(f"{kind}: {path}:{number}: {text}")
    if status != 0 or not binary.exists():
        print("\n".join(log.splitlines()[-20:]))
        print(f"FAIL {label}: iverilog could not compile the RTL")
        return 1

    # Simulate
    status, log = run(["vvp", "-n", str(binary)], work / f"{args.level}_simulate.log", args.timeout)
    if status is None:
        print(f"FAIL {label}: {log}")
        return 1
    lines = log.splitlines()
    for line in lines:
        if line.startswith("unknown "):
            print(line)
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if status != 0 or len(verdicts) != 1:
        print("\n".join(lines[-20:]))
        print(f"FAIL {label}: the simulation ended without a verdict (exit {status})")
        return 1
    print(verdicts[0])
    return 0 if verdicts[0].startswith("XCHECK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
