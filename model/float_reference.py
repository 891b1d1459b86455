import math
from dataclasses import dataclass, field

import numpy as np

import ocsi_model as om


# Margins below which a fixed-point decision may differ from the floating-point one.
# They are about twice the largest differences that measure_errors.py finds on 800
# random occasions. Against numpy eigh most of the difference is the residue of three
# Jacobi sweeps. Against the same sweeps in double precision only rounding is left.
@dataclass(frozen=True)
class Bounds:
    group: float = 5e-4         # strongest beam over that of any other group, relative
    beam: float = 5e-4          # beam power, relative to the largest beam power
    gap: float = 0.05           # smallest eigenvalue gap compared, relative to the largest eigenvalue
    amplitude: float = 0.05     # coefficient magnitude of a unit eigenvector
    z: float = 0.05             # z = v[i] conj(v[i*]) of unit eigenvectors
    overlap: float = 0.01       # overlap of unit eigenvectors


BOUNDS = Bounds()
JACOBI_BOUNDS = Bounds(amplitude=8e-3, z=5e-3, overlap=3e-3)
WIDEBAND_RATIOS = [2.0**-7] + [math.sqrt(2) * 2.0**(j - 7) for j in range(1, 7)]


def to_array(rows):
    return np.array([[complex(*x) for x in row] for row in rows])


def grid_matrix(cfg, grid_words):
    return np.array([[complex(*w) for w in om.beam_coefficients(grid_words, b, cfg.n)]
                     for b in range(cfg.grid_beams)]) / 2**14


def float_powers(matrix, weights, cfg):
    n = cfg.n
    powers = np.zeros(len(weights))
    for t in range(2):
        block = matrix[t * n:(t + 1) * n, t * n:(t + 1) * n]
        powers += np.real(np.einsum("bi,ij,bj->b", weights.conj(), block, weights))
    return powers


def top_two(values):
    order = np.argsort(-np.asarray(values), kind="stable")
    return order[0], (order[1] if len(order) > 1 else None)


@dataclass
class Comparison:
    solver: str = "eigh"
    bounds: Bounds = BOUNDS
    checked: int = 0
    close: int = 0
    unresolved: int = 0
    mismatches: list = field(default_factory=list)

    def decide(self, name, fixed, floating, margin, bound):
        """Returns the decision to carry on with: the fixed one when the float value is close."""
        if margin <= bound:
            self.close += 1
            return fixed
        self.checked += 1
        if fixed != floating:
            self.mismatches.append((name, fixed, floating, margin))
        return fixed


def jacobi(matrix, sweeps=om.SWEEPS):
    """The sweeps of the fixed-point model in double precision, same pair order."""
    a = np.array(matrix, dtype=complex)
    m = len(a)
    v = np.eye(m, dtype=complex)
    for _ in range(sweeps):
        for pairs in om.jacobi_rounds(m):
            for p, q in pairs:
                pivot = a[p, q]
                theta = 0.5 * math.atan2(2 * abs(pivot), a[p, p].real - a[q, q].real)
                phase = pivot / abs(pivot) if abs(pivot) > 0 else 1.0
                rotation = np.eye(m, dtype=complex)
                rotation[p, p] = rotation[q, q] = math.cos(theta)
                rotation[p, q] = -math.sin(theta) * phase
                rotation[q, p] = math.sin(theta) * np.conj(phase)
                a = rotation.conj().T @ a @ rotation
                v = v @ rotation
    return np.real(np.diag(a)), v


def eigen(matrix, solver="eigh"):
    if solver == "jacobi":
        values, vectors = jacobi(matrix)
    else:
        values, vectors = np.linalg.eigh(matrix)
    order = np.argsort(-values, kind="stable")
    return values[order], vectors[:, order]


def group_margin(powers, cfg):
    """Strongest beam and its relative lead over the strongest beam of any other group."""
    strongest = int(top_two(powers)[0])
    group = om.beam_group(cfg, strongest)
    others = [powers[b] for b in range(cfg.grid_beams) if om.beam_group(cfg, b) != group]
    if powers[strongest] <= 0:
        return strongest, 0.0
    return strongest, (powers[strongest] - max(others)) / powers[strongest]


def resolved(values, rank, bounds):
    scale = max(abs(values[0]), 1e-30)
    gaps = [(values[0] - values[1]) / scale]
    if rank == 2:
        gaps.append((values[1] - values[2]) / scale)
    return min(gaps) > bounds.gap


def compare_occasion(occasion, grid_words, comparison=None):
    """Checks the fixed-point decisions of one occasion against numpy."""
    cfg = occasion.cfg
    comparison = comparison or Comparison()
    bounds = comparison.bounds

    subbands = [om.full_matrix(s.covariance, cfg.ports) for s in occasion.subbands]
    subbands = [to_array(s).astype(complex) for s in subbands]
    wideband = sum(subbands) / 8
    weights = grid_matrix(cfg, grid_words)
    scale = 2.0**occasion.wideband_shift

    # group and beams
    powers = float_powers(wideband, weights, cfg) / scale
    strongest, margin = group_margin(powers, cfg)
    fixed_group = (occasion.selection.q1, occasion.selection.q2)
    group = comparison.decide("group", fixed_group, om.beam_group(cfg, strongest),
                              margin, bounds.group)

    members = om.group_beams(cfg, *group)
    ranked = sorted(range(cfg.n), key=lambda n: (-powers[members[n]], n))
    margin = math.inf
    if cfg.beams < cfg.n:
        margin = (powers[members[ranked[cfg.beams - 1]]] - powers[members[ranked[cfg.beams]]])
        margin /= max(powers.max(), 1e-30)
    chosen = comparison.decide("beams", tuple(occasion.selection.indices),
                               tuple(sorted(ranked[:cfg.beams])), margin, bounds.beam)
    beams = [members[n] for n in chosen]
    basis = np.zeros((cfg.ports, cfg.m), dtype=complex)
    for k in range(cfg.m):
        t = k // cfg.beams
        basis[t * cfg.n:(t + 1) * cfg.n, k] = weights[beams[k % cfg.beams]]

    # wideband layers
    values, vectors = eigen(basis.conj().T @ wideband @ basis, comparison.solver)
    if not resolved(values, cfg.rank, bounds):
        comparison.unresolved += 1
        return comparison
    kept = []
    star = []
    levels = []
    for l in range(cfg.rank):
        layer = occasion.wideband_layers[l]
        v = vectors[:, l]
        kept.append(v)
        p = np.abs(v)**2
        first, next_ = top_two(p)
        margin = math.sqrt(p[first]) - math.sqrt(p[next_])
        s = comparison.decide("i*", layer.strongest, int(first), margin, 2 * bounds.amplitude)
        k1 = []
        for i in range(cfg.m):
            level = sum(1 for r in WIDEBAND_RATIOS if p[i] >= r * p[s])
            margin = min(abs(math.sqrt(p[i]) - math.sqrt(r * p[s])) for r in WIDEBAND_RATIOS)
            if i == s:
                margin = math.inf
            k1.append(comparison.decide("k1", layer.k1[i], 7 if i == s else level,
                                        margin, 2 * bounds.amplitude))
        star.append(s)
        levels.append(k1)

    # subbands
    for s_index, subband in enumerate(occasion.subbands):
        values, vectors = eigen(basis.conj().T @ subbands[s_index] @ basis, comparison.solver)
        if not resolved(values, cfg.rank, bounds):
            comparison.unresolved += 1
            continue
        e = [vectors[:, 0], vectors[:, 1]]
        swap = False
        if cfg.rank == 2:
            o = [[abs(np.vdot(kept[x], e[y]))**2 for y in range(2)] for x in range(2)]
            straight, crossed = o[0][0] + o[1][1], o[0][1] + o[1][0]
            swap = comparison.decide("swap", subband.swap, bool(straight < crossed),
                                     abs(straight - crossed), bounds.overlap)
        if swap:
            e = [e[1], e[0]]

        for l in range(cfg.rank):
            layer = occasion.wideband_layers[l]
            result = subband.layers[l]
            v = e[l]
            p = np.abs(v)**2
            i_star = star[l]
            for i in layer.eight_psk + layer.qpsk:
                z = v[i] * np.conj(v[i_star])
                steps = 8 if i in layer.eight_psk else 4
                position = (np.angle(z) / (2 * np.pi)) % 1.0 * steps
                phase = int(math.floor(position + 0.5)) % steps
                offset = abs(position - math.floor(position) - 0.5) * 2 * np.pi / steps
                margin = abs(z) * math.sin(min(offset, np.pi / 2))
                comparison.decide("phase", result.phase[i], phase, margin, bounds.z)
            for i in layer.eight_psk:
                reference = p[i_star] * 2.0**(levels[l][i] - 7) / math.sqrt(2)
                margin = abs(math.sqrt(p[i]) - math.sqrt(reference))
                comparison.decide("k2", result.k2[i], int(p[i] >= reference),
                                  margin, 2 * bounds.amplitude)
    return comparison
