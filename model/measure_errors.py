#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import float_reference as fr
import gen_cases
import ocsi_model as om


def random_config(rng):
    return om.Config(layout=int(rng.integers(4)), beams=int(rng.integers(2, 5)),
                     rank=int(rng.integers(1, 3)), num_subbands=int(rng.integers(1, 5)),
                     subband_size=int(rng.choice([4, 8])), first_prb=0)


def random_occasion(seed):
    rng = np.random.default_rng(seed)
    cfg = random_config(rng)
    paths = int(rng.integers(1, 5))
    noise = float(rng.choice([0.01, 0.05, 0.2]))
    rms = float(rng.choice([30.0, 200.0, 600.0]))
    h = gen_cases.multipath(cfg, rng, paths=paths, noise=noise, rms=rms)
    return cfg, h


def unit_power(q, scale):
    return np.array([om.power(x) for x in q]) / scale


SOLVER = "eigh"
NORMS = []


def vector_errors(decomposition, covariance, basis, cfg, scale):
    """Errors of the two strongest fixed-point eigenvectors against numpy, with the relative gap."""
    values, vectors = fr.eigen(basis.conj().T @ covariance @ basis, SOLVER)
    fixed = sorted((decomposition.final[k][k][0] for k in range(cfg.m)), reverse=True)
    eigen_error = max(abs(f * scale - v) for f, v in zip(fixed, values)) / max(values[0], 1e-30)
    gap = min((values[0] - values[1]), (values[1] - values[2])) / max(values[0], 1e-30)

    power_error = 0.0
    z_error = 0.0
    for l in range(2):
        q, _ = om.reduce_vector(om.column(decomposition.v, decomposition.columns[l]))
        star = int(np.argmax(np.abs(vectors[:, l])))
        norm = sum(om.power(x) for x in q)
        NORMS.append(math.sqrt(norm) / 2**14)
        p_fixed = unit_power(q, norm)
        p_float = np.abs(vectors[:, l])**2
        power_error = max(power_error, np.max(np.abs(np.sqrt(p_fixed) - np.sqrt(p_float))))
        for i in range(cfg.m):
            z_fixed = complex(*om.crnd(om.cmul(q[i], om.conj(q[star])), 8)) * 2**8 / norm
            z_float = vectors[i, l] * np.conj(vectors[star, l])
            z_error = max(z_error, abs(z_fixed - z_float))
    return eigen_error, gap, power_error, z_error, vectors


def occasion_errors(seed):
    cfg, h = random_occasion(seed)
    grid = om.grid_table(cfg.layout)
    occasion = om.run_occasion(cfg, grid, h)
    weights = fr.grid_matrix(cfg, grid)
    subbands = [fr.to_array(om.full_matrix(s.covariance, cfg.ports)) for s in occasion.subbands]
    wideband = sum(subbands) / 8
    scale = 2.0**occasion.wideband_shift

    powers = fr.float_powers(wideband, weights, cfg)
    fixed = np.array(occasion.powers) * scale
    beam_error = np.max(np.abs(fixed - powers)) / powers.max()
    strongest, margin = fr.group_margin(powers, cfg)
    fixed_group = (occasion.selection.q1, occasion.selection.q2)
    group_miss = margin if fixed_group != om.beam_group(cfg, strongest) else None

    basis = np.zeros((cfg.ports, cfg.m), dtype=complex)
    for k in range(cfg.m):
        t = k // cfg.beams
        basis[t * cfg.n:(t + 1) * cfg.n, k] = weights[occasion.selection.beams[k % cfg.beams]]

    rows = []
    wide = vector_errors(occasion.wideband_decomposition, wideband, basis, cfg, scale)
    rows.append(wide[:4] + (0.0,))
    kept = wide[4]
    for subband, covariance in zip(occasion.subbands, subbands):
        d = subband.decomposition
        errors = vector_errors(d, covariance, basis, cfg, 2.0**d.shift)
        overlap_error = 0.0
        if cfg.rank == 2 and min(wide[1], errors[1]) > fr.BOUNDS.gap:
            vectors = errors[4]
            fixed_o = np.array(subband.overlaps, dtype=float) / 2**28
            float_o = [abs(np.vdot(kept[:, x], vectors[:, y]))**2
                       for x, y in ((0, 0), (1, 1), (0, 1), (1, 0))]
            overlap_error = np.max(np.abs(fixed_o - float_o))
        rows.append(errors[:4] + (overlap_error,))
    return beam_error, group_miss, rows, (min(NORMS), max(NORMS))


def cordic_phase_error(count, low, high, seed=7):
    rng = np.random.default_rng(seed)
    worst = 0.0
    for _ in range(count):
        magnitude = 2.0**rng.uniform(low, high)
        angle = rng.uniform(-np.pi, np.pi)
        value = (int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle)))
        if value == (0, 0):
            continue
        phase = om.pass1(value).phase * 2 * np.pi / 2**20
        error = (phase - math.atan2(value[1], value[0]) + np.pi) % (2 * np.pi) - np.pi
        worst = max(worst, abs(error))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Measure fixed-point errors against numpy.")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--solver", choices=["eigh", "jacobi"], default="eigh")
    args = parser.parse_args()

    global SOLVER
    SOLVER = args.solver
    with Pool(args.jobs) as pool:
        results = pool.map(occasion_errors, range(1000, 1000 + args.count))

    beam = max(r[0] for r in results)
    misses = [r[1] for r in results if r[1] is not None]
    rows = [row for r in results for row in r[2]]
    print(f"occasions {len(results)}, matrices {len(rows)}")
    print(f"beam power error / largest beam power   {beam:.3e}")
    print(f"group differs from numpy                {len(misses)} occasions, largest margin"
          f" {max(misses, default=0.0):.3e}")
    print(f"eigenvalue error / largest eigenvalue   {max(r[0] for r in rows):.3e}")
    print(f"eigenvector norm after the sweeps       {min(r[3][0] for r in results):.5f}"
          f" to {max(r[3][1] for r in results):.5f}")
    for low in (4, 8, 12, 16, 20):
        error = cordic_phase_error(4000, low, low + 4)
        print(f"pass-1 phase error (rad), |value| 2^{low} to 2^{low + 4}  {error:.3e}")
    print("relative gap      matrices  amplitude    z error    overlap error")
    edges = [0.0, 0.01, 0.02, 0.05, 0.1, 0.2, 1.01]
    for low, high in zip(edges[:-1], edges[1:]):
        band = [r for r in rows if low <= r[1] < high]
        if band:
            print(f"{low:5.2f} to {high:5.2f}  {len(band):8d}  {max(r[2] for r in band):.3e}"
                  f"    {max(r[3] for r in band):.3e}  {max(r[4] for r in band):.3e}")


if __name__ == "__main__":
    main()
