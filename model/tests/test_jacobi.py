import numpy as np
import pytest

import float_reference as fr
import measure_errors
import ocsi_model as om

# Off-diagonal Frobenius norm after the sweeps, relative to that of A, on random channels
CONVERGENCE = {4: 1e-4, 6: 0.02, 8: 0.05}


@pytest.mark.parametrize("m", [4, 6, 8])
def test_round_robin_covers_every_pair_once(m):
    rounds = om.jacobi_rounds(m)
    assert len(rounds) == m - 1
    pairs = [pair for pairs in rounds for pair in pairs]
    assert sorted(pairs) == [(p, q) for p in range(m) for q in range(p + 1, m)]
    for pairs in rounds:
        assert len({k for pair in pairs for k in pair}) == m


def test_round_zero_order():
    assert om.jacobi_rounds(8)[0] == [(0, 1), (2, 7), (3, 6), (4, 5)]
    assert om.jacobi_rounds(4)[2] == [(0, 3), (1, 2)]


def residues(sweeps, count=60):
    worst = {}
    for seed in range(3000, 3000 + count):
        cfg, h = measure_errors.random_occasion(seed)
        grid = om.grid_table(cfg.layout)
        covariance = om.subband_covariance(h[:cfg.subband_size])
        shift, xn = om.normalize(covariance, cfg.ports)
        selection = om.select_beams(om.beam_powers(xn, grid, cfg), cfg)
        _, _, a = om.project(xn, om.basis(selection, grid, cfg), cfg)
        final, v, _ = om.jacobi(a, sweeps)
        start = fr.to_array(a)
        end = fr.to_array(final)
        ratio = np.linalg.norm(end - np.diag(np.diag(end))) / np.linalg.norm(start)
        worst[cfg.m] = max(worst.get(cfg.m, 0.0), ratio)
        unitary = fr.to_array(v) / 2**22
        assert np.abs(unitary.conj().T @ unitary - np.eye(cfg.m)).max() < 2e-3
    return worst


def check_convergence(worst):
    for m, ratio in worst.items():
        assert ratio < CONVERGENCE[m], (m, ratio)


def test_three_sweeps_converge():
    check_convergence(residues(om.SWEEPS))


def test_convergence_check_fails_after_one_sweep():
    with pytest.raises(AssertionError):
        check_convergence(residues(1, count=20))


def test_update_keeps_a_hermitian():
    cfg, h = measure_errors.random_occasion(3100)
    grid = om.grid_table(cfg.layout)
    occasion = om.run_occasion(cfg, grid, h)
    for rotation in occasion.wideband_decomposition.trace:
        a = rotation.matrix
        for k in range(cfg.m):
            assert a[k][k][1] == 0
            for l in range(cfg.m):
                assert a[k][l] == om.conj(a[l][k])
        assert a[rotation.p][rotation.q] == (0, 0)
