#!/usr/bin/env python3
"""Clock-network power by tree level for one workload, from per-instance power in OpenSTA."""

import argparse
import json
import math
import os
import re
import subprocess
from collections import defaultdict
from pathlib import Path

from netlist import CheckError, is_buffer, is_clock_gate, is_flop, is_standard_cell, main, read_netlist

SCRIPTS = Path(__file__).resolve().parent
CLOCKS = ("clk", "hclk")


# CLOCK NETWORK

def is_latch(cell):
    return re.match(r"(DLL|DHL)\w*_ASAP7", cell) is not None


def tree_pins(cell):
    """(input, output) of a cell that carries the clock on, or None."""
    if is_buffer(cell):
        return "A", "Y"
    if is_clock_gate(cell):
        return "CLK", "GCLK"
    return None


def sink_kind(cell, pin):
    if pin == "CLK" and is_flop(cell):
        return "flop"
    if pin == "CLK" and is_latch(cell):
        return "latch"
    if pin == "clk" and not is_standard_cell(cell):
        return "sram"
    return None


def clock_network(netlist, port):
    """Tree cells as (level, instance, behind a gate) and sinks as (instance, pin, kind) below one clock port."""
    loads = defaultdict(list)
    for instance in netlist.instances:
        for pin, net in instance.pins.items():
            loads[net].append((instance, pin))
    aliases = defaultdict(list)
    for target, source in netlist.assigns.items():
        aliases[source].append(target)

    if port not in netlist.ports:
        raise CheckError(f"the netlist has no port {port}")
    cells, sinks = [], []
    frontier, level, seen = [(port, False)], 0, set()
    while frontier:
        following = []
        for net, gated in frontier:
            nets = [net] + aliases.get(net, [])
            for load, pin in (pair for alias in nets for pair in loads.get(alias, [])):
                pins = tree_pins(load.cell)
                if pins and pin == pins[1]:
                    continue
                if pins and pin == pins[0]:
                    if load.name in seen:
                        raise CheckError(f"{load.name} is reached twice from {port}")
                    seen.add(load.name)
                    cells.append((level, load, gated))
                    if pins[1] not in load.pins:
                        raise CheckError(f"{load.name} has no {pins[1]} connection")
                    following.append((load.pins[pins[1]], gated or is_clock_gate(load.cell)))
                    continue
                kind = sink_kind(load.cell, pin)
                if kind is None:
                    raise CheckError(f"clock {port} reaches {load.name}/{pin} ({load.cell}), "
                                     f"neither a tree cell nor a register or SRAM clock pin")
                sinks.append((load, pin, kind))
        frontier, level = following, level + 1
    if not cells:
        raise CheckError(f"clock {port} drives no tree cell")
    return cells, sinks


# POWER TRACE
# Lines of the OpenSTA power trace at level 2. The data rows of an input pin's
# block end in activity, duty, energy, power and the supply pin.

TRACE_INPUT = re.compile(r"^power: internal input (\S+) cap (\S+)$")
TRACE_ROW = re.compile(r"^power:\s+(\S+)\s+(?:(.*?)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+"
                       r"(-?\d\.\d+e[-+]\d+)\s+(-?\d\.\d+e[-+]\d+)\s+([A-Za-z]\w*|no pg_pin)$")
TRACE_HEADER = re.compile(r"^power:\s+when\s+act/ns\s+duty\s+(wgt\s+)?energy\s+power$")
TRACE_OTHER = [
    TRACE_HEADER,
    re.compile(r"^power: find power \S+$"),
    re.compile(r"^power: internal output \S+ cap \S+$"),
    re.compile(r"^power: \S+ -> \S+ .*\S$"),
    re.compile(r"^power: switching \S+ activity = \S+ volt = \S+ \S+$"),
    re.compile(r"^power: leakage \S+ .*\S$"),
]


def sink_pin_power(trace_path, wanted):
    """{(instance, pin): watts} of the internal power of the wanted input pins."""
    found = {}
    current = None
    with open(trace_path, errors="replace") as trace:
        for number, line in enumerate(trace, 1):
            line = line.rstrip("\n")
            match = TRACE_INPUT.match(line)
            if match:
                instance, _, pin = match[1].replace("\\", "").rpartition("/")
                current = (instance, pin) if (instance, pin) in wanted else None
                if current is not None:
                    if current in found:
                        raise CheckError(f"{trace_path}:{number}: {instance}/{pin} is traced twice")
                    found[current] = 0.0
                continue
            if current is not None and TRACE_HEADER.match(line):
                continue
            row = TRACE_ROW.match(line)
            if current is not None and row:
                if row[1] != current[1]:
                    raise CheckError(f"{trace_path}:{number}: a row of pin {row[1]} under {'/'.join(current)}")
                found[current] += float(row[6])
                continue
            if any(pattern.match(line) for pattern in TRACE_OTHER):
                current = None
                continue
            if row:
                continue
            raise CheckError(f"{trace_path}:{number}: cannot read the trace line '{line[:80]}'")
    missing = [f"{instance}/{pin}" for instance, pin in wanted if (instance, pin) not in found]
    if missing:
        raise CheckError(f"{trace_path}: {len(missing)} sink clock pins have no internal power, first {missing[0]}")
    return found


def cell_power(table_path, names):
    """{instance: (internal, switching, leakage) in watts} from the table that the Tcl script writes."""
    power = {}
    with open(table_path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise CheckError(f"{table_path}: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError
                values = [float(field) for field in fields[1:]]
            except ValueError:
                raise CheckError(f"{table_path}:{number}: cannot read '{line.strip()[:80]}'") from None
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{table_path}:{number}: power of {fields[0]} is not a number")
            if fields[0] in power:
                raise CheckError(f"{table_path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = tuple(values[:3])
    missing = [name for name in names if name not in power]
    if missing:
        raise CheckError(f"{table_path}: {len(missing)} tree cells have no power, first {missing[0]}")
    return power


# SIGN-OFF FIGURE

def check_clock_power_mw(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{report_path}: {error}") from None
    check = report.get("checks", {}).get("power", report)
    figure = check.get("figures", {}).get("clock_power_mw")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise CheckError(f"{report_path}: no clock_power_mw figure")
    return float(figure)


# SIGN-OFF POWER RUN
# The run folder holds the script that its power tool ran. The libraries,
# parasitics and activity are taken from it, so that both measure one thing.

def power_run_inputs(folder):
    script = Path(folder) / "power" / "power.tcl"
    if not script.is_file():
        raise CheckError(f"{script}: no such file")
    text = script.read_text()
    values = {}
    for name in ("libs", "spef", "annotate"):
        match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
        if not match:
            raise CheckError(f"{script}: no ::so::{name} setting")
        values[name] = re.findall(r'"([^"]*)"', match[1])
    if not values["libs"] or len(values["spef"]) != 1 or len(values["annotate"]) != 1:
        raise CheckError(f"{script}: cannot read the library, parasitics and activity settings")
    return values["libs"], values["spef"][0], values["annotate"][0]


# TABLES

def level_rows(cells, power):
    rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for level, instance, _ in cells:
        row = rows[level]
        row[0] += 1
        row[1] += is_clock_gate(instance.cell)
        for index, watts in enumerate(power[instance.name]):
            row[2 + index] += watts * 1e3
    return [(level, *rows[level]) for level in sorted(rows)]


def place_rows(cells, power):
    """(label, cells, mW) of the buffers above every gate, the gates and the buffers behind a gate."""
    rows = {"trunk buffers": [0, 0.0], "clock gates": [0, 0.0], "gated buffers": [0, 0.0]}
    for _, instance, gated in cells:
        if is_clock_gate(instance.cell):
            label = "clock gates"
        else:
            label = "gated buffers" if gated else "trunk buffers"
        rows[label][0] += 1
        rows[label][1] += sum(power[instance.name]) * 1e3
    return [(label, *rows[label]) for label in rows]


SINK_LABELS = {"flop": "flop CLK", "latch": "latch CLK", "sram": "SRAM clk"}


def sink_rows(sinks, sink_power):
    """(label, pins, mW) of the sinks' clock pins, one row for each kind of sink."""
    rows = {}
    for instance, pin, kind in sinks:
        count, watts = rows.get(kind, (0, 0.0))
        rows[kind] = (count + 1, watts + sink_power[(instance.name, pin)])
    return [(SINK_LABELS[kind], *rows[kind]) for kind in SINK_LABELS if kind in rows]


def format_table(clock, rows, places, sinks):
    lines = [f"Clock {clock}, power in mW",
             f"{'level':>9} {'cells':>6} {'gates':>6} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"]
    totals = [0, 0, 0.0, 0.0, 0.0]
    for level, count, gates, internal, switching, leakage in rows:
        lines.append(f"{level:>9} {count:>6} {gates:>6} {internal:>10.4f} {switching:>10.4f} {leakage:>10.4f} "
                     f"{internal + switching + leakage:>10.4f}")
        for index, value in enumerate((count, gates, internal, switching, leakage)):
            totals[index] += value
    tree_mw = sum(totals[2:])
    lines.append(f"{'tree':>9} {totals[0]:>6} {totals[1]:>6} {totals[2]:>10.4f} {totals[3]:>10.4f} "
                 f"{totals[4]:>10.4f} {tree_mw:>10.4f}")
    sink_mw = 0.0
    for label, count, watts in sinks:
        sink_mw += watts * 1e3
        lines.append(f"{label:>9} {count:>6} {'':>6} {watts * 1e3:>10.4f} {'':>10} {'':>10} {watts * 1e3:>10.4f}")
    lines.append("Tree cells by place, power in mW")
    for label, count, milliwatts in places:
        lines.append(f"{label:>15} {count:>6} {milliwatts:>10.4f}")
    lines.append(f"Tree and sink clock pins {tree_mw + sink_mw:.4f} mW. A sink row holds the internal power "
                 f"of the clock pins alone, and their pin capacitance is charged in the switching power "
                 f"of the level that drives them.")
    return lines, tree_mw, sink_mw


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--power-run", help="sign-off power run folder; gives liberty, spef, activity and report")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spef")
    parser.add_argument("--activity", help="Tcl script that sets the pin activities")
    parser.add_argument("--report", help="sign-off power report with clock_power_mw")
    parser.add_argument("--tolerance-percent", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries, spef, activity, report = args.liberty, args.spef, args.activity, args.report
    if args.power_run:
        libraries, spef, activity = power_run_inputs(args.power_run)
        report = str(Path(args.power_run) / "report.json")
    for name, value in (("--liberty", libraries), ("--spef", spef), ("--activity", activity), ("--report", report)):
        if not value:
            raise CheckError(f"no {name} given, and no --power-run")
    for path in (*libraries, spef, activity, report):
        if not Path(path).is_file():
            raise CheckError(f"{path}: no such file")
    netlist = read_netlist(args.netlist)
    signoff_mw = check_clock_power_mw(report)

    # WALK
    networks = {clock: clock_network(netlist, clock) for clock in CLOCKS}
    names = [instance.name for clock in CLOCKS for _, instance, _ in networks[clock][0]]
    if len(set(names)) != len(names):
        raise CheckError("a tree cell is reached from both clocks")
    sink_pins = {(instance.name, pin) for clock in CLOCKS for instance, pin, _ in networks[clock][1]}

    # POWER
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.txt").write_text("\n".join(names) + "\n")
    (out / "sinks.txt").write_text("".join(f"{name}\t{pin}\n" for name, pin in sorted(sink_pins)))
    top = re.search(r"\bmodule\s+(\S+?)\s*\(", Path(args.netlist).read_text(errors="replace"))[1]
    environment = dict(os.environ,
                       CLOCK_POWER_LIBERTY=" ".join(libraries),
                       CLOCK_POWER_NETLIST=str(Path(args.netlist).resolve()),
                       CLOCK_POWER_TOP=top,
                       CLOCK_POWER_SPEF=str(Path(spef).resolve()),
                       CLOCK_POWER_ACTIVITY=str(Path(activity).resolve()),
                       CLOCK_POWER_CELLS=str(out / "cells.txt"),
                       CLOCK_POWER_SINKS=str(out / "sinks.txt"),
                       CLOCK_POWER_TABLE=str(out / "cell_power.tsv"),
                       CLOCK_POWER_TRACE=str(out / "power_trace.txt"))
    for stale in ("cell_power.tsv", "power_trace.txt", "clock_power.txt", "clock_power.tsv"):
        (out / stale).unlink(missing_ok=True)
    command = ["sta", "-no_splash", "-exit", str(SCRIPTS / "clock_power.tcl")]
    with open(out / "sta.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=out, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"sta did not finish: {error}") from None
    log_text = (out / "sta.log").read_text(errors="replace")
    # OpenSTA exits with 0 after an error in a sourced script, so the last line is checked too.
    if result.returncode != 0 or "CLOCK POWER WRITTEN" not in log_text or re.search(r"^Error", log_text, re.M):
        error_line = next((line for line in log_text.splitlines() if line.startswith("Error")), "no result line")
        raise CheckError(f"sta failed ({out / 'sta.log'}): {error_line}")
    # A net that the parasitics reader could not place keeps only its pin loads.
    spef_warnings = [line for line in log_text.splitlines()
                     if line.startswith("Warning") and str(Path(spef).resolve()) in line]
    if spef_warnings:
        raise CheckError(f"{len(spef_warnings)} warnings on the parasitics, first '{spef_warnings[0]}'")
    power = cell_power(out / "cell_power.tsv", names)
    sink_power = sink_pin_power(out / "power_trace.txt", sink_pins)
    (out / "power_trace.txt").unlink()

    # TABLES
    lines = [f"Clock-network power of {args.netlist}",
             f"activity {activity}",
             f"parasitics {spef}",
             f"sign-off report {report}", ""]
    rows_out = ["clock\tlevel\tcells\tgates\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
    tree_mw = 0.0
    for clock in CLOCKS:
        cells, sinks = networks[clock]
        rows = level_rows(cells, power)
        pins = sink_rows(sinks, sink_power)
        places = place_rows(cells, power)
        table, clock_tree_mw, _ = format_table(clock, rows, places, pins)
        lines += table + [""]
        tree_mw += clock_tree_mw
        for level, count, gates, internal, switching, leakage in rows:
            rows_out.append(f"{clock}\t{level}\t{count}\t{gates}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t"
                            f"{internal + switching + leakage:.6f}")
        for label, count, watts in pins:
            rows_out.append(f"{clock}\t{label}\t{count}\t0\t{watts * 1e3:.6f}\t\t\t{watts * 1e3:.6f}")
        for label, count, milliwatts in places:
            gates = count if label == "clock gates" else 0
            rows_out.append(f"{clock}\t{label}\t{count}\t{gates}\t\t\t\t{milliwatts:.6f}")

    difference = tree_mw - signoff_mw
    percent = 100.0 * difference / signoff_mw if signoff_mw else math.inf
    lines.append(f"tree cells of both clocks {tree_mw:.4f} mW, sign-off clock_power_mw {signoff_mw:.4f} mW, "
                 f"difference {difference:+.4f} mW ({percent:+.2f}%)")
    passed = abs(percent) <= args.tolerance_percent
    lines.append("PASS" if passed else f"FAIL: the tree total differs from sign-off's by more than "
                 f"{args.tolerance_percent:g}%")
    (out / "clock_power.txt").write_text("\n".join(lines) + "\n")
    (out / "clock_power.tsv").write_text("\n".join(rows_out) + "\n")
    print("\n".join(lines))
    return passed


if __name__ == "__main__":
    main(run)
