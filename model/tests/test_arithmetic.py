import math

import pytest

import ocsi_model as om


def check_rnd(rnd):
    cases = [(5, 1, 3), (4, 1, 2), (-5, 1, -2), (-6, 2, -1), (-7, 2, -2), (6, 2, 2),
             (7, 0, 7), (-1, 1, 0), (2**40 + 2**9, 10, 2**30 + 1), (-(2**9), 10, 0)]
    for x, k, expected in cases:
        assert rnd(x, k) == expected, (x, k)
    for x in range(-300, 300):
        for k in range(1, 5):
            assert rnd(x, k) == math.floor((x + 2**(k - 1)) / 2**k)


def check_sat(sat):
    assert sat(2**17 - 1, 18) == 2**17 - 1
    assert sat(2**17, 18) == 2**17 - 1
    assert sat(-2**17, 18) == -2**17
    assert sat(-2**17 - 1, 18) == -2**17
    assert sat(12345, 24) == 12345
    assert sat(2**40, 32) == 2**31 - 1


def truncating_rnd(x, k):
    return x >> k


def half_even_rnd(x, k):
    return round(x / 2**k) if k else x


def wrapping_sat(x, width):
    return om.signed(x, width)


def test_rnd():
    check_rnd(om.rnd)


@pytest.mark.parametrize("bad", [truncating_rnd, half_even_rnd])
def test_rnd_check_fails_on_bad_rounding(bad):
    with pytest.raises(AssertionError):
        check_rnd(bad)


def test_sat():
    check_sat(om.sat)


def test_sat_check_fails_on_wrapping():
    with pytest.raises(AssertionError):
        check_sat(wrapping_sat)


def test_beat_packing():
    antennas = [(-2048, 2047), (1, -1), (0, -2048), (2047, 5)]
    data = om.pack_beat(antennas)
    assert data < 2**96
    assert data & 0xFFFFFF == 0x7FF800
    assert om.unpack_beat(data) == antennas


def test_entry_layout():
    for ports in (8, 16):
        pairs = om.entry_pairs(ports)
        assert len(pairs) == ports * (ports + 1) // 2
        assert [om.entry_index(i, j, ports) for i, j in pairs] == list(range(len(pairs)))
    assert om.entry_index(1, 1, 16) == 16
    assert om.entry_index(15, 15, 16) == 135


def test_covariance_words_round_trip():
    entries = [(k * 7919 - 2**31, -k) for k in range(36)]
    words = om.covariance_words(entries)
    assert len(words) == 18
    assert words[0] & 0xFFFFFFFF == entries[0][0] & 0xFFFFFFFF
    assert (words[0] >> 64) & 0xFFFFFFFF == entries[1][0] & 0xFFFFFFFF
    assert om.covariance_entries(words) == entries


def test_bank_mapping():
    assert om.subband_location(0) == (0, 0)
    assert om.subband_location(7) == (1, 68)
    assert om.subband_location(17) == (5, 136)
    assert om.wideband_location(0) == (0, 204)
    assert om.wideband_location(67) == (1, 215)


def test_config_register():
    assert om.Config().register() == 0x48
    cfg = om.Config(layout=3, beams=4, rank=2, num_subbands=18, subband_size=32, first_prb=511)
    assert om.Config.from_register(cfg.register()) == cfg


def test_grid_table():
    for layout, (n1, n2, o1, o2) in om.LAYOUTS.items():
        words = om.grid_table(layout)
        assert len(words) == 2 * n1 * o1 * n2 * o2
        n = n1 * n2
        scale = 2**14 / math.sqrt(n)
        for beam in range(n1 * o1 * n2 * o2):
            m1, m2 = divmod(beam, n2 * o2)
            coefficients = om.beam_coefficients(words, beam, 8)
            for index, (re, im) in enumerate(coefficients):
                if index >= n:
                    assert (re, im) == (0, 0)
                    continue
                k1, k2 = divmod(index, n2)
                angle = 2 * math.pi * (m1 * k1 / (o1 * n1) + m2 * k2 / (o2 * n2))
                assert abs(re - scale * math.cos(angle)) <= 0.5
                assert abs(im - scale * math.sin(angle)) <= 0.5
    assert om.beam_coefficients(om.grid_table(0), 0, 1) == [(5793, 0)]
    assert om.beam_coefficients(om.grid_table(2), 0, 1) == [(8192, 0)]


def test_group_beams_and_index():
    cfg = om.Config(layout=0, beams=4)
    assert om.group_beams(cfg, 1, 2) == [10, 42, 74, 106, 14, 46, 78, 110]
    assert om.combinatorial_index([0, 1, 2, 3], 8, 4) == 69
    assert om.combinatorial_index([4, 5, 6, 7], 8, 4) == 0
    assert om.combinatorial_index([0, 1], 4, 2) == 5
