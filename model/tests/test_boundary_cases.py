import dataclasses

import numpy as np
import pytest

import boundary_cases as bc
import gen_cases
import ocsi_model as om
import read_faults as rf

CONFIGS = [om.Config(layout=0, beams=3, rank=2, num_subbands=2, subband_size=4),
           om.Config(layout=3, beams=2, rank=1, num_subbands=1, subband_size=8)]


def occasion(cfg, seed):
    return gen_cases.multipath(cfg, np.random.default_rng(seed))


@pytest.mark.parametrize("lanes", om.LANE_COUNTS)
@pytest.mark.parametrize("beams", [2, 3, 4])
def test_physical_places_round_trip(beams, lanes):
    places = [rf.physical_index(k, beams, lanes) for k in range(2 * beams)]
    assert len(set(places)) == 2 * beams
    assert [rf.matrix_index(p, beams, lanes) for p in places] == list(range(2 * beams))


# rows of matrix indices 0 to 2L - 1, from the register file's beam_row
@pytest.mark.parametrize("lanes, beams, rows", [
    (4, 2, [0, 1, 4, 5]),
    (4, 4, [0, 1, 2, 3, 4, 5, 6, 7]),
    (3, 2, [0, 1, 3, 4]),
    (3, 3, [0, 1, 2, 3, 4, 5]),
    (3, 4, [0, 1, 2, 6, 3, 4, 5, 7]),
])
def test_physical_places_follow_the_register_file(lanes, beams, rows):
    assert [rf.physical_index(k, beams, lanes) for k in range(2 * beams)] == rows


@pytest.mark.parametrize("cfg", CONFIGS)
def test_empty_fault_leaves_the_model_unchanged(cfg):
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 5)
    normal = om.run_occasion(cfg, grid, h)
    with rf.injected(rf.ReadFault(0, 1, 0, 3), cfg.beams):
        faulty = om.run_occasion(cfg, grid, h)
    assert faulty.reports == normal.reports
    assert faulty.wideband_decomposition.v == normal.wideband_decomposition.v
    assert faulty.wideband_decomposition.c == normal.wideband_decomposition.c


@pytest.mark.parametrize("lanes", om.LANE_COUNTS)
@pytest.mark.parametrize("cfg", CONFIGS)
def test_high_fault_changes_the_report(cfg, lanes):
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 5)
    normal = om.run_occasion(cfg, grid, h).reports
    with rf.injected(rf.bit_fault(0, 0, 21, lanes), cfg.beams):
        assert om.run_occasion(cfg, grid, h).reports != normal


def test_injection_is_undone():
    jacobi, project = om.jacobi, om.project
    with rf.injected(rf.bit_fault(0, 0, 21, 3), 2):
        assert om.jacobi is not jacobi and om.project is not project
    assert om.jacobi is jacobi and om.project is project


def test_subband_result_matches_the_occasion():
    cfg = bc.CONFIG
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 9)
    context = bc.wideband_context(cfg, grid, h)
    reports = om.run_occasion(cfg, grid, h).reports
    for s in range(cfg.num_subbands):
        block = h[s * cfg.subband_size:(s + 1) * cfg.subband_size]
        assert bc.subband_result(cfg, context, block).beat == reports[2 + s]


def test_boundary_occasions_hold():
    assert len(bc.occasions(bc.CONFIG, om.grid_table(bc.CONFIG.layout))) == len(bc.RECIPES)


def test_boundary_check_fails_on_a_moved_turn():
    cfg = bc.CONFIG
    grid = om.grid_table(cfg.layout)
    recipe = bc.RECIPES[0]
    layer, row, below, above = recipe.edges[0]
    moved = dataclasses.replace(recipe, edges=[(layer, row, below, below)] + recipe.edges[1:])
    assert not bc.edges_hold(cfg, grid, moved, bc.occasion_estimates(cfg, grid, moved))


REQUIRED = [(number, fault) for number, pairs in bc.REQUIRED.items() for faults in pairs.values() for fault in faults]


@pytest.mark.parametrize("number, fault", REQUIRED, ids=[fault.name() for _, fault in REQUIRED])
def test_required_fault_is_caught_only_on_the_edge(number, fault):
    cfg = bc.CONFIG
    grid = om.grid_table(cfg.layout)
    assert bc.caught(cfg, grid, bc.occasion_estimates(cfg, grid, bc.RECIPES[number]), fault)
    unturned = bc.Recipe(bc.RECIPES[number].seed, [])
    assert not bc.caught(cfg, grid, bc.occasion_estimates(cfg, grid, unturned), fault)


def test_required_faults_name_both_lane_counts():
    # V(0,5) is matrix entry (0,5) at four lanes and (0,6) at three
    places = {(fault.lanes, fault.row, fault.column, fault.mask) for _, fault in REQUIRED}
    assert places == {(3, 0, 5, 1 << 31), (4, 0, 5, 1 << 31)}
    assert [rf.matrix_index(5, bc.CONFIG.beams, lanes) for lanes in (3, 4)] == [6, 5]


# At L = 3, V column 7 holds only Y. Row 4 is matrix index 3 of the second polarization at
# four lanes and index 4 at three, so the fault reaches C[3][3] or C[4][4].
@pytest.mark.parametrize("lanes, index", [(4, 3), (3, 4)])
def test_fault_in_stored_y_changes_the_report(lanes, index):
    cfg = CONFIGS[0]
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 5)
    normal = om.run_occasion(cfg, grid, h)
    with rf.injected(rf.bit_fault(4, 7, 20, lanes), cfg.beams):
        faulty = om.run_occasion(cfg, grid, h)
    assert faulty.wideband_decomposition.c[index][index] != normal.wideband_decomposition.c[index][index]
    assert faulty.reports != normal.reports
