#!/usr/bin/env python3
"""Excerpts of a sign-off run: the worst timing paths of each mode and the clock report of its layout."""
import argparse
import os
import re
import sys
from pathlib import Path

SCRIPT = "scripts/signoff_excerpts.py"
FINAL_STAGE = "6_final"
NUMBER = r"-?\d+(?:\.\d+)?"

# The report prints four decimals and sta.tsv six, so they agree to half the
# last printed digit.
REPORT_ROUNDING = 0.00005 + 1e-9


class ExcerptError(Exception):
    pass


# TIMING PATHS
class TimingPath:
    def __init__(self, text, slack):
        self.text = text
        self.slack = slack


def tool_message(line):
    return re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line) is not None


def number_before(block, label, name):
    found = re.findall(rf"^\s+({NUMBER})\s+{label}$", block, re.M)
    if not found:
        raise ExcerptError(f"{name}: a path has no '{label}' line")
    return float(found[0])


# Every line of a path is one of these
PATH_LINES = [
    r"(Startpoint|Endpoint|Path Group|Path Type): \S.*",
    r"\s+\(.+\)",
    r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description",
    r"-+",
    rf"\s+(?:{NUMBER}\s+)*{NUMBER}(?:\s+\S.*)?",
    r"Time Borrowing Information",
    rf"[A-Za-z][\w ]*\s+{NUMBER}",
]


def parse_path(block, path_type, name):
    for line in block.splitlines():
        if line.strip() and not any(re.fullmatch(pattern, line) for pattern in PATH_LINES):
            raise ExcerptError(f"{name}: unparsed line {line!r}")
    for label in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if not re.search(rf"^{label}: \S", block, re.M):
            raise ExcerptError(f"{name}: a path has no {label} line")
    group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
    found_type = re.search(r"^Path Type: (.+)$", block, re.M).group(1)
    if found_type != path_type:
        raise ExcerptError(f"{name}: path of type {found_type} in a report of {path_type} paths")

    slacks = re.findall(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$", block, re.M)
    if len(slacks) != 1:
        raise ExcerptError(f"{name}: a path of group {group} has {len(slacks)} slack lines")
    slack = float(slacks[0][0])
    if (slack < 0.0) != (slacks[0][1] == "VIOLATED"):
        raise ExcerptError(f"{name}: slack {slacks[0][0]} is marked {slacks[0][1]}")

    # Setup slack is required less arrival, hold slack the reverse
    arrival = number_before(block, "data arrival time", name)
    required = number_before(block, "data required time", name)
    expected = required - arrival if path_type == "max" else arrival - required
    if abs(expected - slack) > 0.00015:
        raise ExcerptError(f"{name}: slack {slack:.4f} does not follow from arrival {arrival:.4f} "
                           f"and required {required:.4f}")
    return TimingPath(block, slack)


def read_paths(report, path_type):
    try:
        text = report.read_text()
    except OSError as error:
        raise ExcerptError(f"cannot read {report}: {error.strerror}")
    if re.search(r"^\[ERROR", text, re.M):
        raise ExcerptError(f"{report}: the timer reported an error")

    lines = [line for line in text.splitlines() if not tool_message(line)]
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ExcerptError(f"{report}: no path")
    if any(line.strip() for line in lines[:starts[0]]):
        raise ExcerptError(f"{report}: text before the first path")

    paths = []
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        block = "\n".join(lines[start:end]).rstrip()
        paths.append(parse_path(block, path_type, report))
    return paths


def timer_worst(table):
    worst = {}
    try:
        with open(table) as handle:
            for line in handle:
                if line.startswith("worst\t"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 3 or fields[1] in worst:
                        raise ExcerptError(f"{table}: unexpected worst line {line.strip()!r}")
                    worst[fields[1]] = float(fields[2])
    except OSError as error:
        raise ExcerptError(f"cannot read {table}: {error.strerror}")
    except ValueError:
        raise ExcerptError(f"{table}: worst slack is not a number")
    for check in ("max", "min"):
        if check not in worst:
            raise ExcerptError(f"{table}: no worst {check} slack")
    return worst


def corner_timing(folder, mode, corner):
    log = folder / "sta.log"
    try:
        finished = log.read_text().rstrip().endswith("SCRIPT FINISHED")
    except OSError as error:
        raise ExcerptError(f"cannot read {log}: {error.strerror}")
    if not finished:
        raise ExcerptError(f"{log}: the timer of {mode} {corner} did not finish")

    timer = timer_worst(folder / "sta.tsv")
    worst = {}
    for check, path_type in (("setup", "max"), ("hold", "min")):
        report = folder / f"{check}.rpt"
        path = min(read_paths(report, path_type), key=lambda one: one.slack)
        if abs(path.slack - timer[path_type]) > REPORT_ROUNDING:
            raise ExcerptError(f"{report}: worst path slack {path.slack:.4f} ns, "
                               f"and the timer's worst {check} slack is {timer[path_type]:.6f} ns")
        worst[check] = path
    return worst


def run_timing(out, modes, corners):
    timing = out / "timing"
    if not timing.is_dir():
        raise ExcerptError(f"{out}: no timing folder")
    found = sorted(entry.name for entry in timing.iterdir() if entry.is_dir())
    if found != sorted(modes):
        raise ExcerptError(f"{timing}: modes {', '.join(found) or 'none'}, expected {', '.join(modes)}")

    results = {}
    for mode in modes:
        found = sorted(entry.name for entry in (timing / mode).iterdir() if entry.is_dir())
        if found != sorted(corners):
            raise ExcerptError(f"{timing / mode}: corners {', '.join(found) or 'none'}, "
                               f"expected {', '.join(corners)}")
        for corner in corners:
            results[mode, corner] = corner_timing(timing / mode / corner, mode, corner)
    return results


def paths_excerpt(results, modes, corners, run, out):
    lines = [f"Written by {SCRIPT} for run {run} from the sign-off out folder {out}", ""]
    lines.append("Worst slack in ns")
    lines.append(f"{'mode':<6} {'corner':<6} {'setup':>9} {'hold':>9}")
    for mode in modes:
        for corner in corners:
            worst = results[mode, corner]
            lines.append(f"{mode:<6} {corner:<6} {worst['setup'].slack:9.4f} {worst['hold'].slack:9.4f}")

    # The corner with the lowest slack of each check, first in corner order on a tie
    for mode in modes:
        for check in ("setup", "hold"):
            corner = min(corners, key=lambda name: results[mode, name][check].slack)
            path = results[mode, corner][check]
            lines += ["", "", f"===== {check} {mode} {corner}: worst slack {path.slack:.4f} ns", path.text]
    return "\n".join(lines) + "\n"


# CLOCK REPORT
# The layout that sign-off timed is the DEF or database named in its export
# script, which runs in the layout folder.
def signed_off_layout(out):
    script = out / "layout" / "export.tcl"
    try:
        text = script.read_text()
    except OSError as error:
        raise ExcerptError(f"cannot read {script}: {error.strerror}")
    for kind in ("odb", "def"):
        match = re.search(rf'^set ::so::{kind} "([^"]*)"$', text, re.M)
        if match and match.group(1):
            return Path(os.path.realpath(script.parent / match.group(1)))
    raise ExcerptError(f"{script}: names no layout")


def check_same_layout(layout, report):
    parts = list(layout.parent.parts)
    if "results" not in parts:
        raise ExcerptError(f"the signed-off layout {layout} is not in a flow results folder")
    index = len(parts) - 1 - parts[::-1].index("results")
    parts[index] = "reports"
    expected = Path(*parts)
    if Path(os.path.realpath(report)).parent != expected:
        raise ExcerptError(f"{report} is not the clock report of the signed-off layout {layout}, "
                           f"whose reports are in {expected}")


CLOCK_LINES = [
    ("title", rf"Clock tree of (\S+), parasitics by (\S+), times in ps"),
    ("insertion_header", r"clock\s+scene\s+registers\s+min\s+mean\s+max\s+spread"),
    ("insertion", rf"(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"),
    ("sram_header", r"SRAM clock pin\s+scene\s+arrival\s+advance"),
    ("sram", rf"(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})"),
    ("levels_header", r"Tree levels at the registers"),
    ("levels", r"\s+(?:\d+ above the gate, \d+ below|ungated, \d+ levels)\s+(\d+)"),
    ("gates", rf"Clock gates (\d+), registers per gate {NUMBER} mean and \d+ most"),
    ("gate_offset", rf"Gate to the centre of its registers {NUMBER} um mean, {NUMBER} um most"),
    ("gate_spread", rf"Spread of a gate's registers {NUMBER} um mean, {NUMBER} um most"),
    ("gate_header", r"clock\s+scene\s+gates\s+gate CLK\s+gate GCLK\s+registers"),
    ("gate_arrival", rf"(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"),
    ("slew", rf"Largest clock pin slew of (\S+): ({NUMBER}) ps at (\S+)"),
    ("skew_header", r"(Setup|Hold) skew, (\S+):"),
    ("skew_clock", r"Clock (\S+)"),
    ("skew_term", rf"\s*({NUMBER}) (source latency|target latency|clock uncertainty|CRPR)(?: .*)?"),
    ("skew_rule", r"-+"),
    ("skew_total", rf"\s*({NUMBER}) (setup|hold) skew"),
]

# A table's rows may only follow its header or another row
ROW_AFTER = {
    "insertion": ("insertion_header", "insertion"),
    "sram": ("sram_header", "sram"),
    "levels": ("levels_header", "levels"),
    "gate_arrival": ("gate_header", "gate_arrival"),
}


def classify(line, previous):
    for kind, pattern in CLOCK_LINES:
        if kind in ROW_AFTER and previous not in ROW_AFTER[kind]:
            continue
        match = re.fullmatch(pattern, line)
        if match:
            return kind, match.groups()
    return None, None


def check_clock_report(report, stage):
    try:
        text = report.read_text()
    except OSError as error:
        raise ExcerptError(f"cannot read {report}: {error.strerror}")

    seen = {}
    insertion = {}
    slews = set()
    skews = {}
    skew_section = None
    skew_clock = None
    terms = []
    previous = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{report}:{number}"
        if not line.strip():
            previous = None
            continue
        kind, fields = classify(line, previous)
        if kind is None:
            raise ExcerptError(f"{where}: unparsed line {line!r}")
        if kind != "title" and "title" not in seen:
            raise ExcerptError(f"{where}: the report does not begin with its title")
        seen[kind] = seen.get(kind, 0) + 1
        previous = kind

        if kind == "title":
            if number != 1:
                raise ExcerptError(f"{where}: a second title")
            if fields[0] != stage:
                raise ExcerptError(f"{where}: the report is of {fields[0]}, and sign-off timed {stage}")
            if fields[1] != "extraction":
                raise ExcerptError(f"{where}: parasitics by {fields[1]}, not by extraction")
        elif kind == "insertion":
            low, mean, high, spread = (float(field) for field in fields[3:])
            if not low <= mean <= high or abs(high - low - spread) > 0.15:
                raise ExcerptError(f"{where}: minimum, mean, maximum and spread do not agree")
            insertion[fields[0], fields[1]] = mean
        elif kind == "sram":
            means = [mean for (clock, scene), mean in insertion.items() if scene == fields[1]]
            if not any(abs(mean - float(fields[2]) - float(fields[3])) <= 0.15 for mean in means):
                raise ExcerptError(f"{where}: the advance is not a clock's mean less the arrival")
        elif kind == "slew":
            slews.add(fields[0])
        elif kind == "skew_header":
            skew_section = (fields[0].lower(), fields[1])
            skew_clock = None
        elif kind == "skew_clock":
            if skew_section is None:
                raise ExcerptError(f"{where}: a clock outside a skew section")
            skew_clock = fields[0]
            terms = []
        elif kind == "skew_term":
            if skew_clock is None:
                raise ExcerptError(f"{where}: a skew term outside a clock")
            terms.append(float(fields[0]))
        elif kind == "skew_total":
            if skew_clock is None or len(terms) != 4 or fields[1] != skew_section[0]:
                raise ExcerptError(f"{where}: a skew total without its four terms")
            if abs(sum(terms) - float(fields[0])) > 0.25:
                raise ExcerptError(f"{where}: the skew is not the sum of its terms")
            skews[skew_section + (skew_clock,)] = float(fields[0])
            skew_clock = None

    for kind in ("title", "insertion", "sram", "levels", "gates", "gate_offset", "gate_spread", "gate_arrival"):
        if kind not in seen:
            raise ExcerptError(f"{report}: no {kind.replace('_', ' ')} line")
    clocks = sorted({clock for clock, scene in insertion})
    scenes = sorted({scene for clock, scene in insertion})
    for clock in clocks:
        if clock not in slews:
            raise ExcerptError(f"{report}: no clock pin slew of {clock}")
        for scene in scenes:
            for check in ("setup", "hold"):
                if (check, scene, clock) not in skews:
                    raise ExcerptError(f"{report}: no {check} skew of {clock} at {scene}")
    return text


def clock_excerpt(text, report, run, out):
    return f"Written by {SCRIPT} for run {run} from {report}, the layout of the sign-off out folder {out}\n" + text


# OUTPUT
# Both files are written only once both excerpts are whole.
def write_files(contents):
    staged = []
    try:
        for path, text in contents.items():
            temporary = path.with_name(path.name + ".tmp")
            staged.append((temporary, path))
            temporary.write_text(text)
    except OSError as error:
        for temporary, path in staged:
            temporary.unlink(missing_ok=True)
        raise ExcerptError(f"cannot write {error.filename}: {error.strerror}")
    for temporary, path in staged:
        os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="out folder of the sign-off run")
    parser.add_argument("--clock-report", type=Path, required=True,
                        help="the flow's clock report of the final database")
    parser.add_argument("--run", required=True, help="name of the run, such as release-05")
    parser.add_argument("--out-dir", type=Path, default=Path("runs/excerpts"))
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    args = parser.parse_args()
    modes = args.modes.split(",")
    corners = args.corners.split(",")

    try:
        results = run_timing(args.out, modes, corners)
        layout = signed_off_layout(args.out)
        if layout.name.split(".")[0] != FINAL_STAGE:
            raise ExcerptError(f"sign-off timed {layout}, not the flow's {FINAL_STAGE} layout")
        check_same_layout(layout, args.clock_report)
        clock_text = check_clock_report(args.clock_report, FINAL_STAGE)
        if not args.out_dir.is_dir():
            raise ExcerptError(f"no folder {args.out_dir}")
        write_files({
            args.out_dir / "signoff_worst_paths.txt": paths_excerpt(results, modes, corners, args.run, args.out),
            args.out_dir / "clock_tree_6_final.rpt": clock_excerpt(clock_text, args.clock_report, args.run, args.out),
        })
    except ExcerptError as error:
        print(f"FAIL {error}")
        return 1
    print(f"wrote {args.out_dir / 'signoff_worst_paths.txt'} and {args.out_dir / 'clock_tree_6_final.rpt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
