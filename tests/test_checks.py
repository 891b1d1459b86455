import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"


def check(script, *words):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, words)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def utilization(floorplan):
    return check("utilization.py", CASES / "small_pass.v", "--lib", CASES / "cells.lib",
                 "--lef", CASES / "test_ram.lef", "--def", CASES / floorplan)


# CLOCK GATES
def test_gated_share_passes_at_ten_of_eleven():
    assert check("clock_gating.py", CASES / "small_pass.v") == (0, "PASS")


def test_gated_share_fails_at_five_of_eleven():
    code, last = check("clock_gating.py", CASES / "small_fail.v")
    assert code == 1 and last.startswith("FAIL")


# THRESHOLD FLAVOURS
def test_slvt_share_passes_at_two_of_fourteen():
    assert check("vt_share.py", CASES / "small_pass.v") == (0, "PASS")


def test_slvt_share_fails_at_ten_of_twenty_two():
    code, last = check("vt_share.py", CASES / "small_fail.v")
    assert code == 1 and last.startswith("FAIL")


# UTILIZATION
def test_utilization_passes_near_target():
    assert utilization("floorplan_pass.def") == (0, "PASS")


def test_utilization_fails_on_large_core():
    code, last = utilization("floorplan_fail.def")
    assert code == 1 and last.startswith("FAIL")


def test_missing_netlist_fails():
    code, last = check("vt_share.py", CASES / "absent.v")
    assert code == 1 and last.startswith("FAIL")


# POWER RATIOS
def power(full, partial, idle):
    folder = CASES / "power"
    return check("power_ratio.py", "--full", folder / full, "--partial", folder / partial,
                 "--idle", folder / idle)


def test_power_ratios_pass_within_limits():
    assert power("full.json", "partial.json", "idle.json") == (0, "PASS")


def test_power_ratios_fail_on_partial_load():
    code, last = power("full.json", "partial_high.json", "idle.json")
    assert code == 1 and last == "FAIL"


def test_power_ratios_fail_on_idle():
    code, last = power("full.json", "partial.json", "idle_high.json")
    assert code == 1 and last == "FAIL"


def test_power_ratios_fail_without_figure():
    code, last = power("full.json", "no_figure.json", "idle.json")
    assert code == 1 and last.startswith("FAIL")


# BRANCH GATING TRACES
GATING = ROOT / "tests" / "cases" / "gating"


def test_gating_traces_equal():
    assert check("gating_check.py", "--build", "unused", "--compare",
                 GATING / "reference.trace", GATING / "reference.trace") == (0, "equal")


def test_gating_traces_differ():
    code, last = check("gating_check.py", "--build", "unused", "--compare",
                       GATING / "changed.trace", GATING / "reference.trace")
    assert code == 1 and last.startswith("FAIL: line 2")


def test_gating_trace_without_end_fails():
    code, last = check("gating_check.py", "--build", "unused", "--compare",
                       GATING / "cut.trace", GATING / "reference.trace")
    assert code == 1 and "closing line" in last


# CELL KINDS
KINDS = ROOT / "tests" / "cases" / "cell_kinds"


def test_cell_kinds_of_a_small_netlist():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_kinds.py"), str(KINDS / "small.v"),
                             "--inverters", str(KINDS / "small.v")], capture_output=True, text=True, timeout=60)
    lines = result.stdout.splitlines()
    assert result.returncode == 0
    counts = {line[:24].strip(): line[24:].strip() for line in lines if line[:2] != "  " and line.strip()}
    assert counts["flop"] == "2" and counts["inverter"] == "2" and counts["buffer"] == "1"
    assert "       1  flop -> full adder" in lines and "       1  full adder -> flop data" in lines


def test_cell_kinds_fails_on_a_miscounted_def():
    code, last = check("cell_kinds.py", KINDS / "miscounted.def")
    assert code == 1 and "COMPONENTS says 3" in last


# CLOCK PLAN
PLAN = ["--path", "clock_trunk_root u_core_branch_gate.u_cell clock_trunk_gate_buffer",
        "--path", "clock_trunk_root clock_trunk_ungated clock_trunk_ungated_delay* clock_trunk_ungated_buffer",
        "--max-cells", "5", "--delay", "clock_trunk_ungated", "--delay", "clock_trunk_ungated_delay*",
        "--max-single", "0"]


def test_clock_plan_passes_on_the_planned_trunk():
    assert check("check_clock_plan.py", ROOT / "tests" / "cases" / "clock_plan" / "pass.v", *PLAN) == (0, "PASS")


def test_clock_plan_fails_on_a_cell_added_to_the_trunk():
    code, last = check("check_clock_plan.py", ROOT / "tests" / "cases" / "clock_plan" / "fail_trunk.v", *PLAN)
    assert code == 1 and last.startswith("FAIL")


def test_clock_plan_fails_on_a_chain_of_single_load_buffers():
    code, last = check("check_clock_plan.py", ROOT / "tests" / "cases" / "clock_plan" / "fail_chain.v", *PLAN)
    assert code == 1 and last.startswith("FAIL")


# BRANCH GATING REGISTER LISTS
def gating_registers(trace, lanes):
    return check("gating_check.py", "--build", "unused", "--registers", GATING / "branch.v",
                 "--trace", GATING / trace, "--lanes", lanes)


def test_gating_register_list_matches_at_three_lanes():
    code, last = gating_registers("trace_list.sv", 3)
    assert code == 0 and last.endswith("2 in the trace at 3 lanes, 0 differences")


def test_gating_register_list_of_four_lanes_fails_on_a_three_lane_netlist():
    code, last = gating_registers("trace_list.sv", 4)
    assert code == 1 and last.endswith("2 differences")


def test_gating_register_list_fails_on_gated_and_root_clock_registers():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gating_check.py"), "--build", "unused",
                             "--registers", str(GATING / "branch.v"), "--trace", str(GATING / "trace_list_extra.sv")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL: u_unit.data is in the trace and not behind the branch gate only" in result.stdout
    assert "FAIL: u_seq.state is in the trace and not behind the branch gate only" in result.stdout


def test_port_trace_lists_by_lane_count():
    sys.path.insert(0, str(ROOT / "scripts"))
    from gating_check import trace_registers
    three = trace_registers(ROOT / "tests" / "gating" / "port_trace.sv", set())
    four = trace_registers(ROOT / "tests" / "gating" / "port_trace.sv", {"OCSI_TRACE_LANES_4"})
    assert len(three) == 70 and len(four) == 72
    assert set(three) - set(four) == {"u_cov_banks.g_product_stream.head_valid",
                                      "u_cov_banks.g_product_stream.sum_valid"}
    assert set(four) - set(three) == {"g_lane[3].u_lane.product_valid", "g_lane[3].u_lane.sum_done",
                                      "g_lane[3].u_lane.term_valid", "u_opsel.g_lane[3].valid_value"}
