#!/usr/bin/env python3
import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import ocsi_model as om

FULL_SCALE = (-2048, 2047)


def stress_config(layout, size):
    count = 288 // size
    return om.Config(layout=layout, beams=4, rank=2, num_subbands=min(count, 18),
                     subband_size=size, first_prb=0)


def uniform(cfg, rng):
    parts = rng.integers(-2048, 2048, size=(cfg.num_prbs, cfg.ports, 4, 2))
    return [[[(int(a[0]), int(a[1])) for a in port] for port in prb] for prb in parts]


def corners(cfg, rng):
    parts = rng.choice(FULL_SCALE, size=(cfg.num_prbs, cfg.ports, 4, 2))
    return [[[(int(a[0]), int(a[1])) for a in port] for port in prb] for prb in parts]


def constant_corners(cfg, rng):
    parts = rng.choice(FULL_SCALE, size=(cfg.ports, 2))
    row = [[(int(p[0]), int(p[1]))] * 4 for p in parts]
    return [row] * cfg.num_prbs


def aligned(cfg, rng):
    m1 = int(rng.integers(cfg.n1 * cfg.o1))
    m2 = int(rng.integers(cfg.n2 * cfg.o2))
    vector = gen_cases.beam_ports(cfg, m1, m2)
    ports = np.concatenate([vector, vector * np.exp(2j * np.pi * rng.uniform())]) * 2900
    row = [[gen_cases.quantize_estimate(x)] * 4 for x in ports]
    return [row] * cfg.num_prbs


def random_phase_aligned(cfg, rng):
    base = aligned(cfg, rng)[0]
    samples = []
    for _ in range(cfg.num_prbs):
        turn = np.exp(2j * np.pi * rng.uniform())
        samples.append([[gen_cases.quantize_estimate(complex(*a[0]) * turn)] * 4 for a in base])
    return samples


STRESS = [uniform, corners, constant_corners, aligned, random_phase_aligned]


def stress_job(index):
    rng = np.random.default_rng(9000 + index)
    kind = STRESS[index % len(STRESS)]
    layout = (index // len(STRESS)) % 4
    size = (16, 32)[(index // (4 * len(STRESS))) % 2]
    cfg = stress_config(layout, size)
    om.peaks = {}
    om.run_occasion(cfg, om.grid_table(layout), kind(cfg, rng))
    return om.peaks


def case_job(name):
    cfg, make = gen_cases.runs()[name]
    om.peaks = {}
    for occasion in make() + gen_cases.appended_occasions(name, cfg):
        om.run_occasion(cfg, om.grid_table(cfg.layout), occasion.h)
    return om.peaks


def merge(tables):
    merged = {}
    for table in tables:
        for name, value in table.items():
            merged[name] = max(merged.get(name, 0), value)
    return merged


def main():
    parser = argparse.ArgumentParser(description="Largest magnitude of every named value.")
    parser.add_argument("--stress", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with Pool(args.jobs) as pool:
        cases = merge(pool.map(case_job, list(gen_cases.runs())))
        stress = merge(pool.map(stress_job, range(args.stress)))

    print(f"{'value':16s} {'cases':>12s} {'stress':>12s}  bits")
    for name in sorted(set(cases) | set(stress)):
        largest = max(cases.get(name, 0), stress.get(name, 0))
        print(f"{name:16s} {cases.get(name, 0):12d} {stress.get(name, 0):12d}  {largest.bit_length() + 1}")


if __name__ == "__main__":
    main()
