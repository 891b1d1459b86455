import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases
import ocsi_model as om

REPOSITORY = Path(__file__).resolve().parents[2]
NAMES = list(gen_cases.runs())


def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_cases.py"), "--out", str(out)],
                   check=True, capture_output=True)
    return out


def same_bytes(first, second):
    return first.read_bytes() == second.read_bytes()


@pytest.mark.parametrize("name", NAMES)
def test_committed_case_is_reproduced(regenerated, name):
    assert same_bytes(REPOSITORY / "tests" / "cases" / f"{name}.hex", regenerated / f"{name}.hex")


def test_reproduction_check_fails_on_changed_file(regenerated, tmp_path):
    changed = tmp_path / "full.hex"
    text = (regenerated / "full.hex").read_text()
    changed.write_text(text[:-2] + ("0" if text[-2] != "0" else "1") + "\n")
    assert not same_bytes(changed, regenerated / "full.hex")


def parse(words):
    magic, config, grid_count, occasions = (words[0] >> 96, (words[0] >> 64) & 0xFFFFFFFF,
                                            (words[0] >> 32) & 0xFFFFFFFF, words[0] & 0xFFFFFFFF)
    assert magic == gen_cases.MAGIC
    cfg = om.Config.from_register(config)
    grid = words[1:1 + grid_count]
    position = 1 + grid_count
    parsed = []
    for _ in range(occasions):
        header = words[position]
        beats_count, reports_count = header & 0xFFFFFFFF, (header >> 32) & 0xFFFFFFFF
        flags = (header >> 96) & 0xFF
        beats = words[position + 1:position + 1 + beats_count]
        reports = words[position + 1 + beats_count:position + 1 + beats_count + reports_count]
        position += 1 + beats_count + reports_count
        parsed.append((flags, beats, reports))
    assert position == len(words)
    return cfg, grid, parsed


def check_case(words):
    cfg, grid, occasions = parse(words)
    assert grid == om.grid_table(cfg.layout)
    for flags, beats, reports in occasions:
        assert len(beats) == cfg.num_prbs * cfg.ports
        h = []
        wrong_ports = []
        for k, beat in enumerate(beats):
            prb, port = divmod(k, cfg.ports)
            if (beat >> 96) & 0xF != port:
                wrong_ports.append(k)
            assert (beat >> 100) & 0x1FF == cfg.first_prb + prb
            assert (beat >> 109) & 1 == int(k == len(beats) - 1)
            assert beat >> 110 == 0
            if port == 0:
                h.append([])
            h[-1].append(om.unpack_beat(beat & (2**96 - 1)))

        # framing error: one wrong port inside the occasion, never on its first or last beat
        framing_error = int(bool(flags & gen_cases.FLAG_FRAME_ERROR))
        assert len(wrong_ports) == framing_error
        assert all(0 < k < len(beats) - 1 for k in wrong_ports)

        if flags & gen_cases.FLAG_CORE_RESET:
            assert reports == []
            continue
        expected = om.run_occasion(cfg, grid, h, framing_error).reports
        assert (expected[0] >> 29) & 1 == framing_error
        assert len(reports) == 2 + cfg.num_subbands
        for k, word in enumerate(reports):
            assert word & (2**64 - 1) == expected[k]
            assert (word >> 64) & 1 == int(k == 0)
            assert (word >> 65) & 1 == int(k == len(reports) - 1)
            assert word >> 66 == 0


def case_latencies(words):
    cfg, grid, occasions = parse(words)
    position = 1 + len(grid)
    found = []
    for _, beats, reports in occasions:
        header = words[position]
        found.append(((header >> 64) & 0xFFFFFFFF, header >> 104))
        position += 1 + len(beats) + len(reports)
    return cfg, found


def check_latencies(words):
    cfg, found = case_latencies(words)
    for four, three in found:
        assert four == om.latency_cycles(cfg, 4)
        assert three == om.latency_cycles(cfg, 3)


@pytest.mark.parametrize("name", NAMES)
def test_case_latency_at_each_lane_count(name):
    check_latencies(read_words(REPOSITORY / "tests" / "cases" / f"{name}.hex"))


def test_latency_check_fails_on_wrong_three_lane_latency():
    words = read_words(REPOSITORY / "tests" / "cases" / "full.hex")
    _, grid, _ = parse(words)
    words[1 + len(grid)] ^= 1 << 104
    with pytest.raises(AssertionError):
        check_latencies(words)


@pytest.mark.parametrize("name", NAMES)
def test_case_file_decodes_to_its_report(name):
    check_case(read_words(REPOSITORY / "tests" / "cases" / f"{name}.hex"))


def test_case_check_fails_on_wrong_report():
    words = read_words(REPOSITORY / "tests" / "cases" / "l2_8x1.hex")
    words[-3] ^= 1 << 5
    with pytest.raises(AssertionError):
        check_case(words)


def gaps_words():
    return read_words(REPOSITORY / "tests" / "cases" / "gaps.hex")


def test_gaps_has_one_framing_error():
    _, _, occasions = parse(gaps_words())
    flags = [f & gen_cases.FLAG_FRAME_ERROR for f, _, _ in occasions]
    assert flags.count(gen_cases.FLAG_FRAME_ERROR) == 1
    for f, _, reports in occasions:
        assert (reports[0] >> 29) & 1 == int(bool(f & gen_cases.FLAG_FRAME_ERROR))


def framing_occasion_start(words):
    cfg, grid, occasions = parse(words)
    position = 1 + len(grid)
    for flags, beats, reports in occasions:
        if flags & gen_cases.FLAG_FRAME_ERROR:
            return cfg, position
        position += 1 + len(beats) + len(reports)
    raise AssertionError("no occasion with a framing error")


def test_case_check_fails_on_cleared_framing_bit():
    words = gaps_words()
    cfg, position = framing_occasion_start(words)
    report = position + 1 + cfg.num_prbs * cfg.ports
    words[report] &= ~(1 << 29)
    with pytest.raises(AssertionError):
        check_case(words)


def with_port(word, port):
    return word & ~(0xF << 96) | port << 96


def test_case_check_fails_on_missing_wrong_port():
    words = gaps_words()
    cfg, position = framing_occasion_start(words)
    k = gen_cases.wrong_port_beat(cfg)
    words[position + 1 + k] = with_port(words[position + 1 + k], k % cfg.ports)
    with pytest.raises(AssertionError):
        check_case(words)


def test_case_check_fails_on_unflagged_wrong_port():
    words = read_words(REPOSITORY / "tests" / "cases" / "l2_8x1.hex")
    cfg, grid, _ = parse(words)
    beat = 1 + len(grid) + 1 + 5
    words[beat] = with_port(words[beat], 6)
    with pytest.raises(AssertionError):
        check_case(words)


def test_first_prb_is_used():
    firsts = {cfg.first_prb for cfg, _ in gen_cases.runs().values()}
    assert len(firsts - {0}) >= 4
    assert gen_cases.runs()["resets"][0].first_prb != 0


def test_extremes_reach_the_covariance_bounds():
    cfg, make = gen_cases.runs()["extremes"]
    full, zero = make()
    entries = om.subband_covariance(full.h[:cfg.subband_size])
    parts = [part for entry in entries for part in entry]
    assert max(parts) == cfg.subband_size * 2**25
    assert min(parts) <= -cfg.subband_size * (2**25 - 4 * 2**12)
    assert all(part in (-2048, 2047) for prb in full.h for port in prb for a in port for part in a)
    assert all(part == 0 for prb in zero.h for port in prb for a in port for part in a)
