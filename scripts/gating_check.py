#!/usr/bin/env python3
"""Runs every bench run with the branch clock gates working and held open, and compares the block's outputs.

With --registers, compares the trace's register list with a synthesized netlist's registers that the
branch gate clocks with no gate of their own.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import CheckError, is_buffer, is_clock_gate, is_flop, read_netlist

OPEN_DEFINE = "OCSI_BRANCH_GATES_OPEN"
TRACE_MODULE = "tests/gating/port_trace.sv"
BRANCH_GATE = "u_core_branch_gate.u_cell"

# The trace's register list differs by lane count, and the preprocessor
# cannot compare the value of BENCH_LANES, so four lanes get a define.
TRACE_LANE_DEFINES = {3: [], 4: ["OCSI_TRACE_LANES_4"]}


def lane_defines(lanes):
    """Defines of a lane count for the bench and the trace, none for the default."""
    if lanes is None:
        return []
    return [f"BENCH_LANES={lanes}", *TRACE_LANE_DEFINES[lanes]]


# REGISTER LIST
def trace_registers(path, defines):
    """Registers that the trace's bind names, with the given defines set."""
    text = Path(path).read_text()
    start = text.find(".core_registers({")
    end = text.find("}));", start)
    if start < 0 or end < 0:
        raise CheckError(f"{path}: no core_registers list in a bind")
    registers, keep = [], [True]
    for line in text[start + len(".core_registers({"):end].splitlines():
        words = line.split("//")[0].split()
        if not words:
            continue
        if words[0] in ("`ifdef", "`ifndef"):
            keep.append(keep[-1] and ((words[1] in defines) == (words[0] == "`ifdef")))
        elif words[0] == "`else":
            keep[-1] = keep[-2] and not keep[-1]
        elif words[0] == "`endif":
            keep.pop()
        elif words[0].startswith("`") or len(words) != 1:
            raise CheckError(f"{path}: cannot read the list line '{line.strip()}'")
        elif keep[-1]:
            registers.append(words[0].rstrip(","))
    if len(keep) != 1:
        raise CheckError(f"{path}: unbalanced conditional in the register list")
    return registers


def branch_registers(netlist):
    """{register: flops} of a netlist's flops clocked by the branch gate with no other gate between."""
    drivers = {}
    for instance in netlist.instances:
        if is_buffer(instance.cell) and "Y" in instance.pins:
            drivers[instance.pins["Y"]] = (None, instance.pins.get("A"))
        elif is_clock_gate(instance.cell) and "GCLK" in instance.pins:
            drivers[instance.pins["GCLK"]] = (instance.name, instance.pins.get("CLK"))
    for target, source in netlist.assigns.items():
        drivers.setdefault(target, (None, source))
    if not any(gate == BRANCH_GATE for gate, _ in drivers.values()):
        raise CheckError(f"the netlist has no clock gate {BRANCH_GATE}")

    registers = {}
    for flop in netlist.instances:
        if not is_flop(flop.cell):
            continue
        net, seen = flop.pins.get("CLK"), set()
        while net in drivers and drivers[net][0] is None and net not in seen:
            seen.add(net)
            net = drivers[net][1]
        if net in drivers and drivers[net][0] == BRANCH_GATE:
            # Bit indices and the synthesis suffix go, leaving the RTL name
            name = re.sub(r"\$.*$", "", flop.name)
            name = re.sub(r"(\[\d+\])+$", "", name)
            registers[name] = registers.get(name, 0) + 1
    return registers


def compare_registers(netlist_path, trace_path, lanes):
    """The trace's register list against the netlist's registers behind the branch gate only."""
    found = branch_registers(read_netlist(netlist_path))
    listed = trace_registers(trace_path, set(TRACE_LANE_DEFINES[lanes or 3]))
    for name in sorted(found):
        print(f"  {name} ({found[name]} flops)")
    problems = [f"{name} is behind the branch gate only and not in the trace" for name in sorted(found)
                if name not in listed]
    problems += [f"{name} is in the trace and not behind the branch gate only" for name in listed
                 if name not in found]
    problems += [f"{name} is named twice in the trace" for name in sorted(set(listed)) if listed.count(name) > 1]
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"{len(found)} registers ({sum(found.values())} flops) behind the branch gate only, "
          f"{len(listed)} in the trace at {lanes or 3} lanes, {len(problems)} differences")
    return not problems


# BENCH RUNS
def build(design, folder, models, defines, jobs, trace):
    bench = design["bench"]
    (folder / "obj").mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               "--timescale", bench.get("timescale") or "1ns/1ps",
               *[f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or []) + defines],
               *design["files"], *models, trace, *bench["files"]]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"FAIL: the bench does not build in {folder}; see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def run_one(binary, folder, plusargs, period, seconds):
    name = plusargs.replace("+", "").replace(" ", ",") or "default"
    trace = folder / f"{name}.trace"
    argv = [str(binary), *shlex.split(plusargs), f"+period_ns={period}", f"+port_trace={trace}", "+verilator+quiet"]
    try:
        done = subprocess.run(argv, capture_output=True, text=True, timeout=seconds * 10)
        text = done.stdout + done.stderr
        passed = done.returncode == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text \
            and "GATE FAIL" not in text
    except subprocess.TimeoutExpired:
        text, passed = "time-out\n", False
    (folder / f"{name}.log").write_text(text)
    return name, passed, trace


def first_difference(gated, reference):
    """The first line where two traces differ, or None where they are equal."""
    if not gated.is_file() or not reference.is_file():
        return "a trace is missing"
    gated_lines = gated.read_text().splitlines()
    reference_lines = reference.read_text().splitlines()
    if not gated_lines or not gated_lines[-1].startswith("end "):
        return f"{gated} does not end with its closing line"
    if not reference_lines or not reference_lines[-1].startswith("end "):
        return f"{reference} does not end with its closing line"
    for number, (left, right) in enumerate(zip(gated_lines, reference_lines), 1):
        if left != right:
            return f"line {number}: gated '{left}', open '{right}'"
    if len(gated_lines) != len(reference_lines):
        return f"gated trace has {len(gated_lines)} lines, open trace {len(reference_lines)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lanes", type=int, choices=sorted(TRACE_LANE_DEFINES),
                        help="lane count passed to the design, else its default")
    parser.add_argument("--trace", default=TRACE_MODULE, help="trace module and its bind")
    parser.add_argument("--compare", nargs=2, metavar=("GATED", "OPEN"), help="compare two trace files only")
    parser.add_argument("--registers", metavar="NETLIST",
                        help="compare the trace's register list with a synthesized netlist's only")
    args = parser.parse_args()

    if args.compare:
        difference = first_difference(Path(args.compare[0]), Path(args.compare[1]))
        print("equal" if difference is None else f"FAIL: {difference}")
        return difference is None
    if args.registers:
        try:
            return compare_registers(args.registers, args.trace, args.lanes)
        except CheckError as error:
            print(f"FAIL: {error}")
            return False

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    root = Path(args.build)
    period = design["clocks"][0]["period_ns"]
    seconds = bench.get("seconds", 60)

    # BUILDS
    with ThreadPoolExecutor(2) as pool:
        lanes = lane_defines(args.lanes)
        gated_build = pool.submit(build, design, root / "gated", args.model, lanes, max(1, args.jobs // 2), args.trace)
        open_build = pool.submit(build, design, root / "open", args.model, [*lanes, OPEN_DEFINE],
                                 max(1, args.jobs // 2), args.trace)
        binaries = {"gated": gated_build.result(), "open": open_build.result()}

    # RUNS
    jobs = [(kind, plusargs) for plusargs in bench["plusargs"] for kind in ("gated", "open")]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: (job[0], *run_one(binaries[job[0]], root / job[0], job[1], period, seconds)), jobs))

    # COMPARISON
    outcome = {}
    for kind, name, passed, trace in results:
        outcome.setdefault(name, {})[kind] = (passed, trace)
    failed = 0
    for name, kinds in outcome.items():
        problems = [f"bench run or gate check fails with the gates {kind}" for kind in ("gated", "open")
                    if not kinds[kind][0]]
        difference = first_difference(kinds["gated"][1], kinds["open"][1])
        if difference is not None:
            problems.append(difference)
        print(f"{'FAIL' if problems else 'pass'} {name}" + "".join(f"\n  {problem}" for problem in problems))
        failed += bool(problems)
    print(f"{len(outcome) - failed} runs give equal outputs, {failed} fail")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
