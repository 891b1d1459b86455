import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "excerpts"
DAMAGED = CASE / "damaged"
REPORTS = Path("flow/reports/asap7/ouidah_csi/base")


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE / "run", tmp_path / "run")
    shutil.copytree(CASE / "flow", tmp_path / "flow")
    (tmp_path / "excerpts").mkdir()
    return tmp_path


def excerpts(folder, clock_report=None):
    clock_report = clock_report or folder / REPORTS / "6_final_clock.rpt"
    words = [folder / "run", "--clock-report", clock_report, "--run", "case-01", "--corners", "SS,FF",
             "--out-dir", folder / "excerpts"]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "signoff_excerpts.py"), *map(str, words)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.strip()


# WHOLE CASE
def test_worst_paths(case):
    assert excerpts(case)[0] == 0
    lines = (case / "excerpts" / "signoff_worst_paths.txt").read_text().splitlines()
    assert lines[0] == ("Written by scripts/signoff_excerpts.py for run case-01 "
                        f"from the sign-off out folder {case / 'run'}")
    assert lines[2:8] == [
        "Worst slack in ns",
        "mode   corner     setup      hold",
        "func   SS        0.1210    0.0300",
        "func   FF        0.3300    0.0120",
        "shift  SS        4.7000    0.0280",
        "shift  FF        4.8000    0.0120",
    ]
    assert [line for line in lines if line.startswith("=====")] == [
        "===== setup func SS: worst slack 0.1210 ns",
        "===== hold func FF: worst slack 0.0120 ns",
        "===== setup shift SS: worst slack 4.7000 ns",
        "===== hold shift FF: worst slack 0.0120 ns",
    ]


def test_path_as_printed(case):
    assert excerpts(case)[0] == 0
    text = (case / "excerpts" / "signoff_worst_paths.txt").read_text()
    report = (CASE / "run" / "timing" / "func" / "SS" / "setup.rpt").read_text()
    first_path = report[report.index("Startpoint:"):report.index("\n\n\nStartpoint:")]
    assert "===== setup func SS: worst slack 0.1210 ns\n" + first_path + "\n" in text
    assert "[WARNING" not in text


def test_clock_report_copied(case):
    assert excerpts(case)[0] == 0
    text = (case / "excerpts" / "clock_tree_6_final.rpt").read_text()
    header, body = text.split("\n", 1)
    assert header.startswith("Written by scripts/signoff_excerpts.py for run case-01 from ")
    assert body == (CASE / REPORTS / "6_final_clock.rpt").read_text()


# DAMAGED COPIES
# Every damage leaves the output folder empty.
def replace(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


DAMAGES = {
    "hold_no_slack": (lambda folder: shutil.copy(DAMAGED / "hold_no_slack.rpt", folder / "run/timing/func/FF/hold.rpt"),
                      "has 0 slack lines"),
    "setup_wrong_slack": (lambda folder: shutil.copy(DAMAGED / "setup_wrong_slack.rpt",
                                                     folder / "run/timing/func/SS/setup.rpt"),
                          "does not follow from arrival"),
    "worst_not_in_report": (lambda folder: shutil.copy(DAMAGED / "sta_other_worst.tsv",
                                                       folder / "run/timing/func/SS/sta.tsv"),
                            "the timer's worst setup slack is 0.101000"),
    "unparsed_path_line": (lambda folder: replace(folder / "run/timing/shift/FF/setup.rpt", "Path Type: max\n",
                                                  "Path Type: max\nPath is unconstrained\n"),
                           "unparsed line 'Path is unconstrained'"),
    "no_shift_mode": (lambda folder: shutil.rmtree(folder / "run/timing/shift"), "modes func, expected func, shift"),
    "no_corner": (lambda folder: shutil.rmtree(folder / "run/timing/shift/FF"), "corners SS, expected SS, FF"),
    "no_hold_report": (lambda folder: (folder / "run/timing/shift/SS/hold.rpt").unlink(), "cannot read"),
    "timer_unfinished": (lambda folder: (folder / "run/timing/func/FF/sta.log").write_text(""), "did not finish"),
    "no_timer_worst": (lambda folder: replace(folder / "run/timing/shift/SS/sta.tsv", "worst\tmin\t0.028000\n", ""),
                       "no worst min slack"),
    "clock_no_hold_skew": (lambda folder: shutil.copy(DAMAGED / "6_final_clock_no_hold_skew.rpt",
                                                      folder / REPORTS / "6_final_clock.rpt"),
                           "no hold skew of clk at fast"),
    "clock_placement": (lambda folder: replace(folder / REPORTS / "6_final_clock.rpt", "by extraction", "by placement"),
                        "parasitics by placement"),
    "clock_unparsed_line": (lambda folder: replace(folder / REPORTS / "6_final_clock.rpt",
                                                   "Tree levels at the registers\n",
                                                   "Tree levels at the registers\n  no levels\n"),
                            "unparsed line"),
    "clock_stage": (lambda folder: replace(folder / REPORTS / "6_final_clock.rpt",
                                           "Clock tree of 6_final", "Clock tree of 4_cts"),
                    "the report is of 4_cts"),
    "other_layout": (lambda folder: replace(folder / "run/layout/export.tcl", "6_final.def", "5_route.def"),
                     "not the flow's 6_final layout"),
    "no_layout": (lambda folder: shutil.rmtree(folder / "run/layout"), "cannot read"),
}


@pytest.mark.parametrize("damage", DAMAGES)
def test_damaged_copy_fails(case, damage):
    apply, message = DAMAGES[damage]
    apply(case)
    code, output = excerpts(case)
    assert code == 1
    assert output.startswith("FAIL") and message in output
    assert list((case / "excerpts").iterdir()) == []


def test_clock_report_of_another_flow(case):
    other = case / "other" / "reports" / "asap7" / "ouidah_csi" / "base"
    other.mkdir(parents=True)
    shutil.copy(case / REPORTS / "6_final_clock.rpt", other)
    code, output = excerpts(case, other / "6_final_clock.rpt")
    assert code == 1
    assert "is not the clock report of the signed-off layout" in output
    assert list((case / "excerpts").iterdir()) == []
