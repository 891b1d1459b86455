import pytest

import gen_cases
import ocsi_model as om

FULL = om.Config(layout=0, beams=4, rank=2, num_subbands=18, subband_size=8, first_prb=0)
PARTIAL = om.Config(layout=2, beams=4, rank=1, num_subbands=9, subband_size=8, first_prb=24)


@pytest.mark.parametrize("lanes, full, partial", [(4, 60340, 24223), (3, 74490, 28426)])
def test_latency_table(lanes, full, partial):
    assert om.latency_cycles(FULL, lanes) == full
    assert om.latency_cycles(PARTIAL, lanes) == partial


def test_latency_default_is_four_lanes():
    assert om.latency_cycles(FULL) == om.latency_cycles(FULL, 4)


@pytest.mark.parametrize("lanes", [1, 2, 5, 6])
def test_unsupported_lane_count_is_refused(lanes):
    with pytest.raises(ValueError):
        om.latency_cycles(FULL, lanes)
    with pytest.raises(ValueError):
        om.prb_cycles(FULL, lanes)


@pytest.mark.parametrize("lanes, wide, narrow", [(4, 136, 36), (3, 182, 48)])
def test_prb_cycles(lanes, wide, narrow):
    assert om.prb_cycles(FULL, lanes) == wide
    assert om.prb_cycles(PARTIAL, lanes) == narrow
    assert om.prb_cycles(FULL, lanes) * lanes <= 546


@pytest.mark.parametrize("beams, lanes, period, update",
                         [(2, 4, 24, 16), (3, 4, 24, 16), (4, 4, 24, 16),
                          (2, 3, 24, 16), (3, 3, 24, 16), (4, 3, 27, 24)])
def test_rotation_period(beams, lanes, period, update):
    cfg = om.Config(layout=0, beams=beams, rank=2, num_subbands=1, subband_size=4, first_prb=0)
    assert om.update_cycles(cfg, lanes) == update
    assert om.rotation_cycles(cfg, lanes) == period


def test_register_rows_are_one_to_one():
    for lanes in om.LANE_COUNTS:
        rows = [om.beam_row(lanes, pol, beam) for pol in range(2) for beam in range(4)]
        assert sorted(rows) == list(range(8))


@pytest.mark.parametrize("name", list(gen_cases.runs()))
def test_case_latency_differs_between_lane_counts(name):
    # A bench built for one count then fails its latency check on a design of the other.
    cfg, _ = gen_cases.runs()[name]
    assert om.latency_cycles(cfg, 3) > om.latency_cycles(cfg, 4)
