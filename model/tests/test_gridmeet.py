import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases
import gen_gridmeet
import ocsi_model as om

REPOSITORY = Path(__file__).resolve().parents[2]
CASE = REPOSITORY / "tests" / "cases" / "gridmeet.hex"


def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_gridmeet.HEADER
    return [int(line, 16) for line in lines[1:]]


def parse(words):
    assert words[0] >> 96 == gen_cases.MAGIC
    cfg = om.Config.from_register((words[0] >> 64) & 0xFFFFFFFF)
    grid_count = (words[0] >> 32) & 0xFFFFFFFF
    grid = words[1:1 + grid_count]
    position = 1 + grid_count
    occasions = []
    for _ in range(words[0] & 0xFFFFFFFF):
        header = words[position]
        beats_count, reports_count = header & 0xFFFFFFFF, (header >> 32) & 0xFFFFFFFF
        flags = (header >> 96) & 0xFF
        beats = words[position + 1:position + 1 + beats_count]
        reports = words[position + 1 + beats_count:position + 1 + beats_count + reports_count]
        position += 1 + beats_count + reports_count
        meet = None
        if flags & gen_gridmeet.FLAG_GRID_MEET:
            meet = gen_gridmeet.decode_meet(words[position]) | {"data": words[position + 1]}
            position += 2
        occasions.append((flags, beats, reports, meet))
    assert position == len(words)
    return cfg, grid, occasions


def estimates(cfg, beats):
    h = []
    for k, beat in enumerate(beats):
        prb, port = divmod(k, cfg.ports)
        assert (beat >> 96) & 0xF == port
        assert (beat >> 100) & 0x1FF == cfg.first_prb + prb
        assert (beat >> 109) & 1 == int(k == len(beats) - 1)
        if port == 0:
            h.append([])
        h[-1].append(om.unpack_beat(beat & (2**96 - 1)))
    return h


def check_case(words):
    """Each report follows the table that the earlier outcomes leave, and each outcome follows its offset."""
    cfg, grid, occasions = parse(words)
    assert grid == om.grid_table(cfg.layout)
    table = list(grid)
    phases = []
    for flags, beats, reports, meet in occasions:
        h = estimates(cfg, beats)
        assert flags in (0, gen_gridmeet.FLAG_GRID_MEET)
        refused = list(table)
        if meet is not None:
            assert meet["taken"] == int(meet["offset"] > 0)
            phases.append((meet["offset"], meet["lead"]))
            written = list(table)
            written[meet["word"]] = meet["data"]
            # the two outcomes give different reports, so the report shows which one happened
            assert om.run_occasion(cfg, written, h).reports != om.run_occasion(cfg, refused, h).reports
            if meet["taken"]:
                table = written
        expected = om.run_occasion(cfg, table, h).reports
        assert [word & (2**64 - 1) for word in reports] == expected
        assert [word >> 64 for word in reports] == [1] + [0] * (len(reports) - 2) + [2]
    return phases


def test_committed_case_is_reproduced(tmp_path):
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_gridmeet.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    assert (tmp_path / "gridmeet.hex").read_bytes() == CASE.read_bytes()


def test_case_places_every_offset_at_each_lead():
    phases = check_case(read_words(CASE))
    expected = [(offset, lead) for lead in gen_gridmeet.LEADS for offset in gen_gridmeet.OFFSETS]
    assert sorted(phases) == sorted(expected)


def test_offsets_span_the_crossing():
    # from the last edge before the launch to the edge after the answer leaves
    assert min(gen_gridmeet.OFFSETS) == -3
    assert max(gen_gridmeet.OFFSETS) == 2


@pytest.mark.parametrize("offset, taken", [(-3, False), (-1, False), (0, False), (1, True), (2, True)])
def test_outcome_follows_the_interface(offset, taken):
    assert gen_gridmeet.write_taken(offset) == taken


def meet_positions(words):
    cfg, grid, occasions = parse(words)
    position = 1 + len(grid)
    found = []
    for flags, beats, reports, meet in occasions:
        position += 1 + len(beats) + len(reports)
        if meet is not None:
            found.append(position)
            position += 2
    return found


def test_check_fails_on_changed_outcome():
    words = read_words(CASE)
    position = meet_positions(words)[3]
    words[position] ^= 1 << 24
    with pytest.raises(AssertionError):
        check_case(words)


def test_check_fails_on_report_of_the_other_outcome():
    words = read_words(CASE)
    cfg, grid, occasions = parse(words)
    # the first taken write's occasion, given the report of the table without it
    position = 1 + len(grid)
    table = list(grid)
    for flags, beats, reports, meet in occasions:
        if meet is not None and meet["taken"]:
            other = om.run_occasion(cfg, table, estimates(cfg, beats)).reports
            start = position + 1 + len(beats)
            for k, data in enumerate(other):
                words[start + k] = words[start + k] & ~(2**64 - 1) | data
            break
        position += 1 + len(beats) + len(reports) + (2 if meet is not None else 0)
    with pytest.raises(AssertionError):
        check_case(words)
