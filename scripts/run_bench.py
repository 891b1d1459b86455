#!/usr/bin/env python3
"""Builds the testbench that design.json names in Verilator and runs each of its runs."""

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True, help="folder for the Verilator build")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or kit cell")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lanes", type=int, help="lane count passed to the design, else its default")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run to make instead of the design's runs")
    parser.add_argument("--period", action="append", default=[],
                        help="clk period in ns for every run, else the design's first clock")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="build with COPY in place of the design's FILE")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    files = list(design["files"])
    bench_files = list(bench["files"])
    for swap in args.swap:
        original, copy = swap.split("=", 1)
        if original in files:
            files[files.index(original)] = copy
        elif original in bench_files:
            bench_files[bench_files.index(original)] = copy
        else:
            print(f"FAIL: {original} is not a file of the design or its bench")
            return False

    # BUILD
    include = [f"-I{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    defines = [f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    if args.lanes is not None:
        defines.append(f"-DBENCH_LANES={args.lanes}")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", str(build / "obj"), "-o", "bench",
               "--timescale", bench.get("timescale") or "1ns/1ps",
               *include, *defines, *files, *args.model, *bench_files]
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL: the bench does not build; see {build / 'build.log'}")
            return False

    # RUNS
    periods = args.period or [design["clocks"][0]["period_ns"]]
    runs = [(plusargs, period) for plusargs in (args.run or bench["plusargs"]) for period in periods]
    failed = []
    for plusargs, period in runs:
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        if args.period:
            name += f",period_ns={period}"
        log_path = build / f"{name}.log"
        argv = [str(build / "obj" / "bench"), *shlex.split(plusargs), f"+period_ns={period}", "+verilator+quiet"]
        try:
            done = subprocess.run(argv, capture_output=True, text=True, timeout=bench.get("seconds", 60) * 10)
            text = done.stdout + done.stderr
        except subprocess.TimeoutExpired:
            text, done = "time-out\n", None
        log_path.write_text(text)
        # Verilator's own closing notes start with a dash and are not the bench's.
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        passed = done is not None and done.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" \
            and not any("BENCH FAIL" in line or "%Error" in line for line in lines)
        print(f"{'pass' if passed else 'FAIL'} {name}")
        if not passed:
            failed.append(name)
    print(f"{len(runs) - len(failed)} passed, {len(failed)} failed")
    return not failed


if __name__ == "__main__":
    sys.exit(0 if run() else 1)
