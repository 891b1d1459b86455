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


@pytest.mark.parametrize("beams", [2, 3, 4])
def test_physical_places_round_trip(beams):
    places = [rf.physical_index(k, beams) for k in range(2 * beams)]
    assert len(set(places)) == 2 * beams
    assert [rf.matrix_index(p, beams) for p in places] == list(range(2 * beams))


@pytest.mark.parametrize("cfg", CONFIGS)
def test_empty_fault_leaves_the_model_unchanged(cfg):
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 5)
    normal = om.run_occasion(cfg, grid, h)
    with rf.injected(rf.ReadFault(0, 1, 0), cfg.beams):
        faulty = om.run_occasion(cfg, grid, h)
    assert faulty.reports == normal.reports
    assert faulty.wideband_decomposition.v == normal.wideband_decomposition.v
    assert faulty.wideband_decomposition.c == normal.wideband_decomposition.c


@pytest.mark.parametrize("cfg", CONFIGS)
def test_high_fault_changes_the_report(cfg):
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 5)
    normal = om.run_occasion(cfg, grid, h).reports
    with rf.injected(rf.bit_fault(0, 0, 21), cfg.beams):
        assert om.run_occasion(cfg, grid, h).reports != normal


def test_injection_is_undone():
    jacobi, project = om.jacobi, om.project
    with rf.injected(rf.bit_fault(0, 0, 21), 2):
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


def test_required_fault_is_caught_only_on_the_edge():
    cfg = bc.CONFIG
    grid = om.grid_table(cfg.layout)
    fault = bc.REQUIRED[0][0][0]
    assert bc.caught(cfg, grid, bc.occasion_estimates(cfg, grid, bc.RECIPES[0]), fault)
    unturned = bc.Recipe(bc.RECIPES[0].seed, [])
    assert not bc.caught(cfg, grid, bc.occasion_estimates(cfg, grid, unturned), fault)


def test_fault_in_stored_y_changes_the_report():
    # at L = 3, V column 7 holds only Y, and row 4 is matrix index 3 of the second polarization
    cfg = CONFIGS[0]
    grid = om.grid_table(cfg.layout)
    h = occasion(cfg, 5)
    normal = om.run_occasion(cfg, grid, h)
    with rf.injected(rf.bit_fault(4, 7, 20), cfg.beams):
        faulty = om.run_occasion(cfg, grid, h)
    assert faulty.wideband_decomposition.c[3][3] != normal.wideband_decomposition.c[3][3]
    assert faulty.reports != normal.reports
