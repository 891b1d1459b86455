import copy

import pytest

import float_reference as fr
import gen_cases
import measure_errors
import ocsi_model as om


def compare_random(count, solver, bounds, start=5000):
    comparison = fr.Comparison(solver=solver, bounds=bounds)
    for seed in range(start, start + count):
        cfg, h = measure_errors.random_occasion(seed)
        grid = om.grid_table(cfg.layout)
        fr.compare_occasion(om.run_occasion(cfg, grid, h), grid, comparison)
    return comparison


def test_random_occasions_match_numpy():
    comparison = compare_random(150, "eigh", fr.BOUNDS)
    assert comparison.mismatches == []
    assert comparison.checked > 1000


def test_random_occasions_match_double_precision_sweeps():
    comparison = compare_random(150, "jacobi", fr.JACOBI_BOUNDS)
    assert comparison.mismatches == []
    assert comparison.checked > 2000


@pytest.mark.parametrize("name", ["full", "partial", "l2_8x1", "l3_8x1", "layerswap"])
def test_cases_match_numpy(name):
    cfg, make = gen_cases.runs()[name]
    grid = om.grid_table(cfg.layout)
    comparison = fr.Comparison()
    for occasion in make():
        fr.compare_occasion(om.run_occasion(cfg, grid, occasion.h), grid, comparison)
    assert comparison.mismatches == []
    assert comparison.checked > 0


def test_layer_swap_is_checked_against_numpy():
    cfg, make = gen_cases.runs()["layerswap"]
    grid = om.grid_table(cfg.layout)
    occasion = om.run_occasion(cfg, grid, make()[0].h)
    comparison = fr.Comparison()
    fr.compare_occasion(occasion, grid, comparison)
    assert comparison.mismatches == []

    occasion.subbands[gen_cases.SWAP_SUBBAND].swap = False
    comparison = fr.Comparison()
    fr.compare_occasion(occasion, grid, comparison)
    assert [m[0] for m in comparison.mismatches] == ["swap"]


def corrupted(occasion):
    bad = copy.deepcopy(occasion)
    layer = bad.wideband_layers[0]
    for i in range(len(layer.k1)):
        if i != layer.strongest:
            layer.k1[i] = 7 - layer.k1[i]
    for subband in bad.subbands:
        for i in layer.eight_psk + layer.qpsk:
            subband.layers[0].phase[i] ^= 2
    return bad


def test_comparison_fails_on_corrupted_report():
    cfg, make = gen_cases.runs()["full"]
    grid = om.grid_table(cfg.layout)
    occasion = om.run_occasion(cfg, grid, make()[0].h)
    comparison = fr.Comparison()
    fr.compare_occasion(corrupted(occasion), grid, comparison)
    assert "phase" in {m[0] for m in comparison.mismatches}

    comparison = fr.Comparison(solver="jacobi", bounds=fr.JACOBI_BOUNDS)
    fr.compare_occasion(corrupted(occasion), grid, comparison)
    assert {"k1", "phase"} <= {m[0] for m in comparison.mismatches}
