import itertools
import math

import numpy as np
import pytest

import ocsi_model as om

# DEFINITIONS
# From TS 38.214 clauses 5.2.2.2.1 and 5.2.2.2.3, not from the model

def dft_beam(cfg, m1, m2):
    """v_(l,m) with l = m1 and m = m2: coefficient n1 N2 + n2 weights column n1, row n2."""
    vector = np.zeros(cfg.n, dtype=complex)
    for n1 in range(cfg.n1):
        for n2 in range(cfg.n2):
            phase = m1 * n1 / (cfg.o1 * cfg.n1) + m2 * n2 / (cfg.o2 * cfg.n2)
            vector[n1 * cfg.n2 + n2] = np.exp(2j * np.pi * phase)
    return vector


def group_beam(cfg, group, n):
    """Beam n = N1 n2 + n1 of orthogonal group (q1, q2): m1 = O1 n1 + q1, m2 = O2 n2 + q2."""
    n2, n1 = divmod(n, cfg.n1)
    return cfg.o1 * n1 + group[0], cfg.o2 * n2 + group[1]


def mirror(cfg, m1, m2):
    return (-m1) % (cfg.n1 * cfg.o1), (-m2) % (cfg.n2 * cfg.o2)


def combinatorial_index(indices, n, beams):
    """i_1_2 from n(0) < ... < n(L-1)."""
    return sum(math.comb(n - 1 - s, beams - i) for i, s in enumerate(sorted(indices)))


def decode_combinatorial_index(value, n, beams):
    """n(0) < ... < n(L-1) from i_1_2."""
    indices = []
    used = 0
    for i in range(beams):
        x = max(x for x in range(beams - 1 - i, n - (indices[-1] + 1 if indices else 0))
                if value - used >= math.comb(x, beams - i))
        used += math.comb(x, beams - i)
        indices.append(n - 1 - x)
    return indices


# CHANNELS
# The gNB sends y = H W x, and the estimate of port p at antenna a is H[a][p].
# A beam v serves a path best when the path's row of H is conj(v). Port
# t N + n1 N2 + n2 is column n1, row n2 of polarization t. Paths have
# orthogonal antenna patterns, so their powers add, and the second
# polarization is half as strong.

PATTERNS = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
AMPLITUDES = (700.0, 525.0, 385.0, 280.0)


def quantize(value):
    return (math.floor(value.real + 0.5), math.floor(value.imag + 0.5))


def estimates(cfg, beams, conjugate=True):
    samples = np.zeros((cfg.ports, 4), dtype=complex)
    for k, beam in enumerate(beams):
        row = dft_beam(cfg, *beam)
        if conjugate:
            row = row.conj()
        polarization = np.array([1.0, 0.5 * np.exp(2j * np.pi * (k + 1) / 7)])
        ports = np.concatenate([polarization[0] * row, polarization[1] * row])
        samples += AMPLITUDES[k] * np.exp(2j * np.pi * k / 5) * np.outer(ports, PATTERNS[k])
    assert np.max(np.abs(np.concatenate([samples.real, samples.imag]))) < 2047
    prb = [[quantize(x) for x in port] for port in samples]
    return [prb] * cfg.num_prbs


# CASES
# Layout, L, rank, group (q1, q2), and the group index n of each path, strongest
# first. A case has one path more than L, unless L is 4 and the antenna
# patterns run out.

CASES = [
    (0, 2, 1, (1, 3), [5, 2, 7]),
    (0, 3, 2, (3, 0), [2, 6, 1, 4]),
    (0, 4, 2, (0, 2), [6, 3, 0, 1]),
    (1, 2, 1, (1, 0), [2, 6, 0]),
    (1, 3, 2, (3, 0), [7, 0, 4, 5]),
    (1, 4, 1, (2, 0), [1, 5, 3, 6]),
    (2, 2, 2, (1, 1), [3, 0, 2]),
    (2, 3, 1, (0, 3), [1, 2, 3, 0]),
    (2, 2, 2, (2, 0), [2, 1, 3]),
    (3, 2, 2, (3, 0), [0, 3, 1]),
    (3, 3, 1, (1, 0), [2, 1, 3, 0]),
    (3, 2, 1, (2, 0), [3, 1, 0]),
]


def case_config(layout, beams, rank):
    return om.Config(layout=layout, beams=beams, rank=rank, num_subbands=1, subband_size=4, first_prb=0)


def case_id(case):
    layout, beams, rank, group, paths = case
    return f"layout{layout}-L{beams}-rank{rank}-q{group[0]}{group[1]}-n{paths[0]}"


def report_header(cfg, h):
    word = om.run_occasion(cfg, om.grid_table(cfg.layout), h).reports[0]
    return dict(q1=word & 3, q2=(word >> 2) & 3, i_1_2=(word >> 4) & 0x7F,
                strongest=[(word >> 16) & 7, (word >> 19) & 7][:cfg.rank])


def expected_header(cfg, group, paths):
    chosen = sorted(paths[:cfg.beams])
    # layer l follows path l, whose first-polarization coefficient is the strongest
    strongest = [chosen.index(paths[layer]) for layer in range(cfg.rank)]
    return dict(q1=group[0], q2=group[1], i_1_2=combinatorial_index(chosen, cfg.n, cfg.beams),
                strongest=strongest)


def check_case(case, conjugate=True):
    layout, beams, rank, group, paths = case
    cfg = case_config(layout, beams, rank)
    h = estimates(cfg, [group_beam(cfg, group, n) for n in paths], conjugate)
    assert report_header(cfg, h) == expected_header(cfg, group, paths)


# TESTS

@pytest.mark.parametrize("case", CASES, ids=case_id)
def test_report_names_the_beams_of_the_channel(case):
    check_case(case)


@pytest.mark.parametrize("case", CASES, ids=case_id)
def test_case_beam_and_paths(case):
    layout, beams, rank, group, paths = case
    cfg = case_config(layout, beams, rank)
    beam = group_beam(cfg, group, paths[0])
    assert mirror(cfg, *beam) != beam
    assert len(set(paths)) == len(paths) == min(beams + 1, len(PATTERNS))


def test_every_layout_has_cases():
    assert {case[0] for case in CASES} == set(om.LAYOUTS)


@pytest.mark.parametrize("case", CASES, ids=case_id)
def test_check_fails_on_the_mirror_channel(case):
    # unconjugated ports are the channel of the mirror beams
    with pytest.raises(AssertionError):
        check_case(case, conjugate=False)


def test_combinatorial_index_round_trip():
    for n, beams in ((4, 2), (4, 3), (8, 2), (8, 3), (8, 4)):
        values = set()
        for chosen in itertools.combinations(range(n), beams):
            value = combinatorial_index(chosen, n, beams)
            assert decode_combinatorial_index(value, n, beams) == list(chosen)
            values.add(value)
        assert values == set(range(math.comb(n, beams)))


def test_single_plane_wave_on_beam_9_of_the_8x1_layout():
    # One path only: the other beams of the group see rounding alone, so the
    # chosen set is decoded from i_1_2 and must hold the channel's beam. Both
    # polarizations are equally strong, so either may hold the strongest.
    cfg = om.Config(layout=1, beams=2, rank=1, num_subbands=2, subband_size=4, first_prb=100)
    row = dft_beam(cfg, 9, 0).conj()
    prb = [[quantize(1400 * row[n] * np.exp(1j * (0.9 * a + 0.4 * t))) for a in range(4)]
           for t in range(2) for n in range(cfg.n)]
    header = report_header(cfg, [prb] * cfg.num_prbs)
    chosen = decode_combinatorial_index(header["i_1_2"], cfg.n, cfg.beams)
    assert (header["q1"], header["q2"]) == (1, 0)
    assert 2 in chosen
    assert header["strongest"][0] % cfg.beams == chosen.index(2)
