import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clock_power_small"
LIBRARIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

sys.path.insert(0, str(ROOT / "scripts"))
from clock_power import sink_pin_power  # noqa: E402
from netlist import CheckError  # noqa: E402


def clock_power(out, netlist="netlist.v", activity="activity.tcl", report="report.json", spef="parasitics.spef"):
    words = ["--netlist", CASE / netlist, "--spef", CASE / spef, "--activity", CASE / activity,
             "--report", CASE / report, "--out", out,
             "--liberty", LIBRARIES / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
             "--liberty", LIBRARIES / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_power.py"), *map(str, words)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def table(out):
    rows = {}
    for line in (Path(out) / "clock_power.tsv").read_text().splitlines()[1:]:
        clock, level, cells, gates, *_ = line.split("\t")
        rows[(clock, level)] = (int(cells), int(gates))
    return rows


# LEVELS
def test_small_tree_by_level(tmp_path):
    assert clock_power(tmp_path) == (0, "PASS")
    assert table(tmp_path) == {
        ("clk", "0"): (1, 0),
        ("clk", "1"): (2, 1),
        ("clk", "2"): (1, 0),
        ("clk", "flop CLK"): (3, 0),
        ("clk", "trunk buffers"): (2, 0),
        ("clk", "clock gates"): (1, 1),
        ("clk", "gated buffers"): (1, 0),
        ("hclk", "0"): (1, 0),
        ("hclk", "flop CLK"): (1, 0),
        ("hclk", "latch CLK"): (1, 0),
        ("hclk", "trunk buffers"): (1, 0),
        ("hclk", "clock gates"): (0, 0),
        ("hclk", "gated buffers"): (0, 0),
    }


# SIGN-OFF FIGURE
def test_fails_far_from_signoff_figure(tmp_path):
    code, last = clock_power(tmp_path, report="report_high.json")
    assert code == 1 and last.startswith("FAIL")


def test_fails_without_signoff_figure(tmp_path):
    code, last = clock_power(tmp_path, report="report_no_figure.json")
    assert code == 1 and "clock_power_mw" in last


# BAD INPUTS
def test_fails_on_missing_netlist(tmp_path):
    code, last = clock_power(tmp_path, netlist="absent.v")
    assert code == 1 and last.startswith("FAIL")


def test_fails_on_missing_parasitics(tmp_path):
    code, last = clock_power(tmp_path, spef="absent.spef")
    assert code == 1 and last.startswith("FAIL")


def test_fails_on_unread_netlist_statement(tmp_path):
    code, last = clock_power(tmp_path, netlist="netlist_unread.v")
    assert code == 1 and "cannot read the statement" in last


def test_fails_when_clock_reaches_logic(tmp_path):
    code, last = clock_power(tmp_path, netlist="netlist_clock_to_logic.v")
    assert code == 1 and "u_stray/A" in last


def test_fails_on_unannotated_clock_pin(tmp_path):
    code, last = clock_power(tmp_path, activity="activity_no_hclk.tcl")
    assert code == 1 and "no annotated activity" in last


# POWER TRACE
def test_trace_sums_clock_pin_rows():
    found = sink_pin_power(CASE / "trace.txt", {("r2", "CLK")})
    assert found[("r2", "CLK")] == pytest.approx(1.05e-07 + 8.31e-08)


def test_trace_fails_on_unread_line():
    with pytest.raises(CheckError, match="cannot read the trace line"):
        sink_pin_power(CASE / "trace_damaged.txt", {("r2", "CLK")})
