#!/usr/bin/env python3
"""Occasions whose subbands sit on a quantizer decision, in pairs on either side of it."""
import argparse
import math
import sys
from dataclasses import dataclass
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import ocsi_model as om
import read_faults as rf


# WIDEBAND CONTEXT
# A subband's report depends on the occasion only through the chosen beams and the kept
# wideband layers, so a subband can be tuned alone against them.

@dataclass
class Context:
    selection: om.Selection
    columns: list
    wide_layers: list


def wideband_context(cfg, grid, estimates):
    occasion = om.run_occasion(cfg, grid, estimates)
    columns = om.basis(occasion.selection, grid, cfg)
    return Context(occasion.selection, columns, occasion.wideband_layers)


@dataclass
class SubbandResult:
    beat: int
    q: list             # reduced coefficients of each layer


def subband_result(cfg, context, estimates, fault=None):
    covariance = om.subband_covariance(estimates)
    with rf.injected(fault, cfg.beams):
        part = om.decompose(covariance, context.columns, cfg)
    e1 = om.column(part.v, part.columns[0])
    e2 = om.column(part.v, part.columns[1])
    swap = False
    if cfg.rank == 2:
        swap, _ = om.assign_layers([layer.kept for layer in context.wide_layers], e1, e2)
    vectors = ([e2, e1] if swap else [e1, e2])[:cfg.rank]
    layers = [om.quantize_subband(vectors[l], context.wide_layers[l]) for l in range(cfg.rank)]
    beat = 0
    for l, layer in enumerate(layers):
        for i in range(cfg.m):
            beat |= (layer.k2[i] | layer.phase[i] << 1) << (32 * l + 4 * i)
    return SubbandResult(beat, [layer.q for layer in layers])


# TURNING ONE COEFFICIENT
# The beam-domain coefficient of beam w at antenna a is the sum over ports of w[n] h[n][a].
# The chosen beams of a polarization are orthonormal, so turning the part of every estimate
# that lies along conj(w) turns that coefficient alone.

def beam_axis(cfg, grid, beam):
    w = np.array([complex(*c) for c in om.beam_coefficients(grid, beam, cfg.n)])
    return w.conj() / np.linalg.norm(w)


def turn(block, cfg, axis, polarization, angle):
    out = block.copy()
    ports = slice(polarization * cfg.n, (polarization + 1) * cfg.n)
    along = np.einsum("n,pna->pa", axis.conj(), out[:, ports, :])
    out[:, ports, :] += (np.exp(1j * angle) - 1) * np.einsum("n,pa->pna", axis, along)
    return out


def turned_coefficient(cfg, grid, context, row):
    polarization, slot = divmod(row, cfg.beams)
    return beam_axis(cfg, grid, context.selection.beams[slot]), polarization


# EDGES
# At a crossing the report beat of the subband changes in the fields of one layer. A change
# of one input sample moves many V coefficients by some tens of units, so the two sides of
# a crossing differ in several q. A crossing is kept when the turned coefficient's q is
# among them, and the pair is scored by the read faults of that coefficient's V row that
# change its report.
# Scores count the faults of a four-lane design. At L = 4 both lane counts hold every
# matrix entry of the row, and they differ only in where the stored Y lies.

SCORE_LANES = 4


def layer_mask(layer):
    return 0xFFFFFFFF << (32 * layer)


def crossings(cfg, grid, context, block, row, steps=48, halvings=40):
    """Turns of one coefficient at which the subband's report beat changes, bisected."""
    axis, polarization = turned_coefficient(cfg, grid, context, row)

    def result(angle):
        return subband_result(cfg, context, gen_cases.to_estimates(turn(block, cfg, axis, polarization, angle)))

    low_angle = 0.0
    low = result(low_angle)
    for k in range(1, steps + 1):
        high_angle = 2 * math.pi * k / steps
        high = result(high_angle)
        if high.beat != low.beat:
            a, a_result, b, b_result = low_angle, low, high_angle, high
            for _ in range(halvings):
                middle = (a + b) / 2
                middle_result = result(middle)
                if middle_result.beat == a_result.beat:
                    a, a_result = middle, middle_result
                else:
                    b, b_result = middle, middle_result
            yield a, a_result, b, b_result
        low_angle, low = high_angle, high


def row_faults(cfg, row, bits, lanes):
    physical = rf.physical_index(row, cfg.beams, lanes)
    return [rf.bit_fault(physical, column, part * 24 + bit, lanes)
            for column in range(8) if rf.matrix_index(column, cfg.beams, lanes) is not None
            for part in (0, 1) for bit in bits]


def pair_catches(cfg, context, low_estimates, high_estimates, normal, fault):
    for estimates, beat in zip((low_estimates, high_estimates), normal):
        if subband_result(cfg, context, estimates, fault).beat != beat:
            return True
    return False


@dataclass
class Edge:
    layer: int
    row: int            # matrix index of the coefficient
    below: float        # turn on the lower side
    above: float        # turn on the upper side
    score: int          # read faults of the row that the pair catches


def edges(cfg, grid, context, block, row, scored, limit):
    """Crossings decided in one layer with the turned coefficient's q, best score first."""
    axis, polarization = turned_coefficient(cfg, grid, context, row)
    found = []
    for below, low, above, high in crossings(cfg, grid, context, block, row):
        layers = [l for l in range(cfg.rank) if (low.beat ^ high.beat) & layer_mask(l)]
        if len(layers) != 1 or low.q[layers[0]][row] == high.q[layers[0]][row]:
            continue
        layer = layers[0]
        estimates = [gen_cases.to_estimates(turn(block, cfg, axis, polarization, angle)) for angle in (below, above)]
        score = sum(pair_catches(cfg, context, *estimates, (low.beat, high.beat), fault) for fault in scored)
        found.append(Edge(layer, row, below, above, score))
        if len(found) == limit:
            break
    return sorted(found, key=lambda edge: -edge.score)


# OCCASIONS
# Subbands 2p and 2p + 1 carry the same channel, turned to either side of edge p, and the
# last subband of an odd count keeps its own channel.

@dataclass
class Recipe:
    seed: int
    edges: list         # (layer, row, turn below, turn above) of each pair


def build_samples(cfg, grid, recipe):
    rng = np.random.default_rng(recipe.seed)
    samples = gen_cases.multipath_samples(cfg, rng)
    size = cfg.subband_size
    blocks = [samples[s * size:(s + 1) * size].copy() for s in range(cfg.num_subbands)]
    for pair in range(cfg.num_subbands // 2):
        blocks[2 * pair + 1] = blocks[2 * pair].copy()
    context = wideband_context(cfg, grid, gen_cases.to_estimates(np.concatenate(blocks)))
    for pair, (_, row, below, above) in enumerate(recipe.edges):
        axis, polarization = turned_coefficient(cfg, grid, context, row)
        base = blocks[2 * pair]
        blocks[2 * pair] = turn(base, cfg, axis, polarization, below)
        blocks[2 * pair + 1] = turn(base, cfg, axis, polarization, above)
    return np.concatenate(blocks), context


def occasion_estimates(cfg, grid, recipe):
    samples, _ = build_samples(cfg, grid, recipe)
    return gen_cases.to_estimates(samples)


def caught(cfg, grid, estimates, fault):
    normal = om.run_occasion(cfg, grid, estimates).reports
    with rf.injected(fault, cfg.beams):
        faulty = om.run_occasion(cfg, grid, estimates).reports
    return normal != faulty


def edges_hold(cfg, grid, recipe, estimates):
    """Each pair's two report beats differ, in the whole occasion, in its layer alone."""
    reports = om.run_occasion(cfg, grid, estimates).reports
    for pair, (layer, row, _, _) in enumerate(recipe.edges):
        difference = reports[2 + 2 * pair] ^ reports[3 + 2 * pair]
        if difference == 0 or difference & ~layer_mask(layer):
            return False
    return True


def tune(cfg, grid, seed, targets, required, bits, limit):
    """Searches the turns of one occasion. targets holds the coefficient of each pair."""
    recipe = Recipe(seed, [])
    for pair, row in enumerate(targets):
        samples, context = build_samples(cfg, grid, recipe)
        size = cfg.subband_size
        block = samples[2 * pair * size:(2 * pair + 1) * size]
        scored = row_faults(cfg, row, bits, SCORE_LANES)
        found = None
        for edge in edges(cfg, grid, context, block, row, scored, limit):
            trial = Recipe(seed, recipe.edges + [(edge.layer, row, edge.below, edge.above)])
            estimates = occasion_estimates(cfg, grid, trial)
            if not edges_hold(cfg, grid, trial, estimates):
                continue
            if not all(caught(cfg, grid, estimates, fault) for fault in required.get(pair, [])):
                continue
            found = edge
            recipe = trial
            break
        if found is None:
            return None
        print(f"  pair {pair}: layer {found.layer + 1}, coefficient {row}, {found.score} of {len(scored)} "
              f"row faults caught", flush=True)
    return recipe


# FOUND TURNS
# Written by --search (first seed 301) for the configuration of the extremes run. The two
# report beats of each pair differ in one layer, whose turned coefficient is among the q
# that differ. REQUIRED lists, by occasion and pair, the read faults that must change the
# occasion's report. Physical V(0,5) holds matrix entry (0,5) at four lanes and (0,6) at
# three, so each lane count has an occasion of its own.

CONFIG = om.Config(layout=2, beams=4, rank=2, num_subbands=9, subband_size=32, first_prb=200)
REQUIRED = {0: {0: [rf.bit_fault(0, 5, 31, lanes=4)]}, 4: {0: [rf.bit_fault(0, 5, 31, lanes=3)]}}
TARGETS = [[0, 1, 2, 3], [4, 5, 6, 7], [0, 1, 2, 3], [4, 5, 6, 7], [0, 1, 2, 3]]
RECIPES = [
    Recipe(303, [
        (1, 0, 1.4696982034558324, 1.4696982034559514),
        (0, 1, 0.4593263029364716, 0.45932630293659066),
        (1, 2, 4.3275851561637015, 4.327585156163821),
        (1, 3, 1.1890696482806882, 1.1890696482808072),
    ]),
    Recipe(309, [
        (0, 4, 1.2062479190383075, 1.2062479190384265),
        (1, 5, 4.953809922935509, 4.953809922935628),
        (1, 6, 0.7730233989640766, 0.7730233989641957),
        (0, 7, 2.5889200854190726, 2.5889200854191916),
    ]),
    Recipe(310, [
        (1, 0, 6.031622448184855, 6.031622448184974),
        (1, 1, 3.688479428225179, 3.688479428225298),
        (1, 2, 0.38059020538042165, 0.3805902053805407),
        (1, 3, 0.5270045506064269, 0.5270045506065459),
    ]),
    Recipe(311, [
        (1, 4, 0.5210626146368957, 0.5210626146370148),
        (1, 5, 1.1740001458029221, 1.1740001458030411),
        (1, 6, 3.598705641187321, 3.59870564118744),
        (1, 7, 0.29350300546577107, 0.29350300546589014),
    ]),
    Recipe(318, [
        (0, 0, 1.2127376885439707, 1.21273768854409),
        (1, 1, 1.693028077560562, 1.693028077560681),
        (1, 2, 1.7266485583267497, 1.7266485583268687),
        (1, 3, 1.062289393660628, 1.062289393660747),
    ]),
]


def occasions(cfg, grid):
    """The estimates of each found occasion, checked against the model."""
    if cfg != CONFIG:
        raise ValueError("boundary occasions were searched for another configuration")
    found = []
    for number, recipe in enumerate(RECIPES):
        estimates = occasion_estimates(cfg, grid, recipe)
        if not edges_hold(cfg, grid, recipe, estimates):
            raise RuntimeError(f"boundary occasion {number}: a pair no longer sits on its edge")
        for faults in REQUIRED.get(number, {}).values():
            for fault in faults:
                if not caught(cfg, grid, estimates, fault):
                    raise RuntimeError(f"boundary occasion {number}: {fault.name()} leaves the report unchanged")
        found.append(estimates)
    return found


# READ-FAULT COVERAGE
# Counts, for every V entry of a design with the given lanes, part and chosen bit, whether
# the inverted read changes a report.

def changes_a_report(job):
    fault, occasions, normal = job
    grid = om.grid_table(CONFIG.layout)
    with rf.injected(fault, CONFIG.beams):
        return any(om.run_occasion(CONFIG, grid, h).reports != reports for h, reports in zip(occasions, normal))


def coverage(occasions, bits, lanes, processes):
    grid = om.grid_table(CONFIG.layout)
    normal = [om.run_occasion(CONFIG, grid, h).reports for h in occasions]
    faults = [rf.bit_fault(row, column, part * 24 + bit, lanes)
              for bit in bits for part in (0, 1) for row in range(8) for column in range(8)]
    with Pool(processes) as pool:
        results = pool.map(changes_a_report, [(fault, occasions, normal) for fault in faults])
    per_bit = len(faults) // len(bits)
    return {bit: sum(results[k * per_bit:(k + 1) * per_bit]) for k, bit in enumerate(bits)}, per_bit


def show_coverage(args):
    grid = om.grid_table(CONFIG.layout)
    rng = np.random.default_rng(args.first_seed)
    sets = {
        "boundary occasions": [occasion_estimates(CONFIG, grid, recipe) for recipe in RECIPES],
        "random occasions": [gen_cases.multipath(CONFIG, rng) for _ in RECIPES],
    }
    for lanes in args.lanes:
        for name, occasions in sets.items():
            counts, total = coverage(occasions, args.bits, lanes, args.processes)
            figures = ", ".join(f"bit {bit} {count} of {total}" for bit, count in counts.items())
            print(f"{name} ({len(occasions)}), {lanes} lanes: {figures}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Search the turns of the boundary occasions, or measure them.")
    parser.add_argument("--search", action="store_true")
    parser.add_argument("--coverage", action="store_true", help="read faults of V caught, against random occasions")
    parser.add_argument("--first-seed", type=int, default=301)
    parser.add_argument("--tries", type=int, default=10)
    parser.add_argument("--bits", type=int, nargs="+", default=[4, 5, 6, 7, 8], help="bits of each part")
    parser.add_argument("--lanes", type=int, nargs="+", choices=om.LANE_COUNTS, default=list(om.LANE_COUNTS),
                        help="lane counts whose V places are counted")
    parser.add_argument("--limit", type=int, default=10, help="crossings scored for each pair")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    if args.coverage:
        show_coverage(args)
        return 0
    if not args.search:
        parser.error("choose --search or --coverage")

    grid = om.grid_table(CONFIG.layout)
    seed = args.first_seed
    for number, targets in enumerate(TARGETS):
        recipe = None
        for _ in range(args.tries):
            print(f"occasion {number}, seed {seed}", flush=True)
            recipe = tune(CONFIG, grid, seed, targets, REQUIRED.get(number, {}), args.bits, args.limit)
            seed += 1
            if recipe is not None:
                break
        if recipe is None:
            print(f"occasion {number}: no seed found")
            return 1
        print(f"    Recipe({recipe.seed}, [")
        for layer, row, below, above in recipe.edges:
            print(f"        ({layer}, {row}, {below!r}, {above!r}),")
        print("    ]),", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
