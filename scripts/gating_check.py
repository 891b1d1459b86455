#!/usr/bin/env python3
"""Runs every bench run with the branch clock gates working and held open, and compares the block's outputs."""

import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

OPEN_DEFINE = "OCSI_BRANCH_GATES_OPEN"
TRACE_MODULE = "tests/gating/port_trace.sv"


def build(design, folder, models, defines, jobs):
    bench = design["bench"]
    (folder / "obj").mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               "--timescale", bench.get("timescale") or "1ns/1ps",
               *[f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or []) + defines],
               *design["files"], *models, TRACE_MODULE, *bench["files"]]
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
    parser.add_argument("--compare", nargs=2, metavar=("GATED", "OPEN"), help="compare two trace files only")
    args = parser.parse_args()

    if args.compare:
        difference = first_difference(Path(args.compare[0]), Path(args.compare[1]))
        print("equal" if difference is None else f"FAIL: {difference}")
        return difference is None

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    root = Path(args.build)
    period = design["clocks"][0]["period_ns"]
    seconds = bench.get("seconds", 60)

    # BUILDS
    with ThreadPoolExecutor(2) as pool:
        gated_build = pool.submit(build, design, root / "gated", args.model, [], max(1, args.jobs // 2))
        open_build = pool.submit(build, design, root / "open", args.model, [OPEN_DEFINE], max(1, args.jobs // 2))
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
