import math
from dataclasses import dataclass, field


# CONFIGURATION

LAYOUTS = {
    0: (4, 2, 4, 4),
    1: (8, 1, 4, 1),
    2: (2, 2, 4, 4),
    3: (4, 1, 4, 1),
}

SUBBAND_SIZES = (4, 8, 16, 32)


@dataclass(frozen=True)
class Config:
    layout: int = 0
    beams: int = 2
    rank: int = 1
    num_subbands: int = 1
    subband_size: int = 4
    first_prb: int = 0

    @property
    def n1(self):
        return LAYOUTS[self.layout][0]

    @property
    def n2(self):
        return LAYOUTS[self.layout][1]

    @property
    def o1(self):
        return LAYOUTS[self.layout][2]

    @property
    def o2(self):
        return LAYOUTS[self.layout][3]

    @property
    def n(self):
        return self.n1 * self.n2

    @property
    def ports(self):
        return 2 * self.n

    @property
    def grid_beams(self):
        return self.n1 * self.o1 * self.n2 * self.o2

    @property
    def m(self):
        return 2 * self.beams

    @property
    def entries(self):
        return self.ports * (self.ports + 1) // 2

    @property
    def num_prbs(self):
        return self.num_subbands * self.subband_size

    def register(self):
        code = SUBBAND_SIZES.index(self.subband_size)
        return (self.layout
                | self.beams << 2
                | (self.rank - 1) << 5
                | self.num_subbands << 6
                | code << 11
                | self.first_prb << 16)

    @classmethod
    def from_register(cls, value):
        return cls(layout=value & 3,
                   beams=(value >> 2) & 7,
                   rank=((value >> 5) & 1) + 1,
                   num_subbands=(value >> 6) & 31,
                   subband_size=SUBBAND_SIZES[(value >> 11) & 3],
                   first_prb=(value >> 16) & 511)


# ARITHMETIC

def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(x, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitlen(x):
    return x.bit_length() if x > 0 else 0


# Complex values are (re, im) pairs of Python integers.

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cscale(k, a):
    return (k * a[0], k * a[1])


def conj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def crnd(a, k):
    return (rnd(a[0], k), rnd(a[1], k))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def power(a):
    return a[0] * a[0] + a[1] * a[1]


# PEAK RECORDING

# Set to a dict to collect the largest magnitude of every named value.
peaks = None


def record(name, *values):
    if peaks is None:
        return
    largest = 0
    for value in values:
        if isinstance(value, tuple):
            largest = max(largest, abs(value[0]), abs(value[1]))
        else:
            largest = max(largest, abs(value))
    if largest > peaks.get(name, 0):
        peaks[name] = largest


# ESTIMATES AND COVARIANCE

def pack_beat(antennas):
    data = 0
    for a, (re, im) in enumerate(antennas):
        data |= ((re & 0xFFF) | (im & 0xFFF) << 12) << (24 * a)
    return data


def unpack_beat(data):
    antennas = []
    for a in range(4):
        part = (data >> (24 * a)) & 0xFFFFFF
        antennas.append((signed(part, 12), signed(part >> 12, 12)))
    return antennas


def entry_index(i, j, ports):
    return i * ports - i * (i - 1) // 2 + (j - i)


def entry_pairs(ports):
    return [(i, j) for i in range(ports) for j in range(i, ports)]


def prb_contribution(h):
    ports = len(h)
    entries = []
    for i, j in entry_pairs(ports):
        total = (0, 0)
        for a in range(4):
            total = cadd(total, cmul(conj(h[i][a]), h[j][a]))
        entries.append(total)
    record("x", *entries)
    return entries


def subband_covariance(prbs):
    total = None
    for h in prbs:
        contribution = prb_contribution(h)
        if total is None:
            total = contribution
        else:
            total = [cadd(t, x) for t, x in zip(total, contribution)]
    record("S.acc", *total)
    covariance = [csat(t, 32) for t in total]
    record("S", *covariance)
    return covariance


def wideband_covariance(subbands):
    total = subbands[0]
    for covariance in subbands[1:]:
        total = [cadd(t, x) for t, x in zip(total, covariance)]
    record("G.acc", *total)
    wideband = [csat(crnd(t, 3), 32) for t in total]
    record("G", *wideband)
    return wideband


def subband_location(s):
    return s % 6, 68 * (s // 6)


def wideband_location(w):
    return w % 6, 204 + w // 6


def pack_entry(value):
    return (value[0] & 0xFFFFFFFF) | (value[1] & 0xFFFFFFFF) << 32


def covariance_words(entries):
    words = []
    for w in range(len(entries) // 2):
        words.append(pack_entry(entries[2 * w]) | pack_entry(entries[2 * w + 1]) << 64)
    return words


def covariance_entries(words):
    entries = []
    for word in words:
        for half in (word & (2**64 - 1), word >> 64):
            entries.append((signed(half, 32), signed(half >> 32, 32)))
    return entries


def full_matrix(entries, ports):
    matrix = [[None] * ports for _ in range(ports)]
    for (i, j), value in zip(entry_pairs(ports), entries):
        matrix[i][j] = value
        matrix[j][i] = conj(value)
    return matrix


# NORMALIZATION

def normalize(entries, ports):
    diagonal = [entries[entry_index(i, i, ports)][0] for i in range(ports)]
    shift = max(0, bitlen(max(diagonal)) - 16)
    normalized = [csat(crnd(x, shift), 18) for x in entries]
    record("Xn", *normalized)
    return shift, full_matrix(normalized, ports)


# GRID TABLE

def dft_coefficient(layout, m1, m2, n1, n2):
    size1, size2, over1, over2 = LAYOUTS[layout]
    period = over1 * size1 * over2 * size2
    step = (m1 * n1 * over2 * size2 + m2 * n2 * over1 * size1) % period
    angle = 2 * math.pi * step / period
    scale = 2**14 / math.sqrt(size1 * size2)
    return (math.floor(math.cos(angle) * scale + 0.5),
            math.floor(math.sin(angle) * scale + 0.5))


def grid_table(layout):
    size1, size2, over1, over2 = LAYOUTS[layout]
    words = []
    for m1 in range(size1 * over1):
        for m2 in range(size2 * over2):
            coefficients = [(0, 0)] * 8
            for n1 in range(size1):
                for n2 in range(size2):
                    coefficients[n1 * size2 + n2] = dft_coefficient(layout, m1, m2, n1, n2)
            for half in range(2):
                word = 0
                for slot in range(4):
                    re, im = coefficients[4 * half + slot]
                    word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * slot)
                words.append(word)
    return words


def beam_coefficients(grid_words, beam, n):
    coefficients = []
    for k in range(n):
        word = grid_words[2 * beam + k // 4]
        slot = (word >> (32 * (k % 4))) & 0xFFFFFFFF
        coefficients.append((signed(slot, 16), signed(slot >> 16, 16)))
    return coefficients


def grid_index(cfg, m1, m2):
    return m1 * cfg.n2 * cfg.o2 + m2


# BEAM POWER AND SELECTION

def beam_power(gn, w, cfg):
    n = cfg.n
    total = 0
    for t in range(2):
        acc = 0
        for i in range(n):
            y_acc = (0, 0)
            for j in range(n):
                y_acc = cadd(y_acc, cmul(gn[t * n + i][t * n + j], w[j]))
            record("y.acc", y_acc)
            y = csat(crnd(y_acc, 14), 24)
            record("y", y)
            acc += cmul(conj(w[i]), y)[0]
        record("p.acc", acc)
        p_t = sat(rnd(acc, 14), 28)
        record("p_t", p_t)
        total += p_t
    record("p", total)
    return total


def beam_powers(gn, grid_words, cfg):
    return [beam_power(gn, beam_coefficients(grid_words, b, cfg.n), cfg)
            for b in range(cfg.grid_beams)]


def group_beams(cfg, q1, q2):
    beams = []
    for n2 in range(cfg.n2):
        for n1 in range(cfg.n1):
            beams.append(grid_index(cfg, cfg.o1 * n1 + q1, cfg.o2 * n2 + q2))
    return beams


def combinatorial_index(selected, n, count):
    return sum(math.comb(n - 1 - s, count - l) for l, s in enumerate(selected))


@dataclass
class Selection:
    strongest: int      # grid beam with the largest power
    q1: int
    q2: int
    indices: list       # s_0 < ... < s_(L-1), index n within the group
    beams: list         # grid beam of each s_l
    i_1_2: int


def beam_group(cfg, beam):
    m1, m2 = divmod(beam, cfg.n2 * cfg.o2)
    return m1 % cfg.o1, m2 % cfg.o2


def select_beams(powers, cfg):
    strongest = max(range(cfg.grid_beams), key=lambda b: (powers[b], -b))
    q1, q2 = beam_group(cfg, strongest)

    members = group_beams(cfg, q1, q2)
    ranked = sorted(range(cfg.n), key=lambda n: (-powers[members[n]], n))
    indices = sorted(ranked[:cfg.beams])
    return Selection(strongest=strongest, q1=q1, q2=q2, indices=indices,
                     beams=[members[n] for n in indices],
                     i_1_2=combinatorial_index(indices, cfg.n, cfg.beams))


def basis(selection, grid_words, cfg):
    columns = []
    for k in range(cfg.m):
        beam = selection.beams[k % cfg.beams]
        columns.append(beam_coefficients(grid_words, beam, cfg.n))
    return columns


# PROJECTION

def project(xn, columns, cfg):
    n, m, beams = cfg.n, cfg.m, cfg.beams
    y = [[None] * m for _ in range(cfg.ports)]
    for i in range(cfg.ports):
        for k in range(m):
            t = k // beams
            acc = (0, 0)
            for j in range(n):
                acc = cadd(acc, cmul(xn[i][t * n + j], columns[k][j]))
            record("Y.acc", acc)
            y[i][k] = csat(crnd(acc, 14), 24)
            record("Y", y[i][k])

    c = [[None] * m for _ in range(m)]
    for k in range(m):
        t = k // beams
        for l in range(k, m):
            acc = (0, 0)
            for i in range(n):
                acc = cadd(acc, cmul(conj(columns[k][i]), y[t * n + i][l]))
            record("C.acc", acc)
            c[k][l] = csat(crnd(acc, 14), 24)
            record("C", c[k][l])

    a = [[None] * m for _ in range(m)]
    for k in range(m):
        a[k][k] = (c[k][k][0], 0)
        for l in range(k + 1, m):
            a[k][l] = c[k][l]
            a[l][k] = conj(c[k][l])
    return y, c, a


# ANGLE UNIT

ITERATIONS = 16
ANGLE_BITS = 20
ATAN = [round(math.atan(2.0**-i) * 2**ANGLE_BITS / (2 * math.pi)) for i in range(ITERATIONS)]
KINV = 39797


def cordic_gain():
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1 + 2.0**(-2 * i))
    return gain


def vectoring(x, y, z, name):
    directions = []
    for i in range(ITERATIONS):
        d = 1 if y >= 0 else -1
        x, y, z = x + d * (y >> i), y - d * (x >> i), z + d * ATAN[i]
        directions.append(d)
        record(name + ".x", x)
        record(name + ".y", y)
        record(name + ".z", z)
    return x, y, z, directions


def rotation(x, y, z, name):
    for i in range(ITERATIONS):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * ATAN[i]
        record(name + ".x", x)
        record(name + ".y", y)
        record(name + ".z", z)
    return x, y, z


@dataclass
class PhaseResult:
    u: tuple            # phase factor, Q1.16
    r: int              # magnitude
    phase: int          # angle modulo 2^20
    x: int
    y: int
    z: int


def pass1(value, name="pass1"):
    x, y = 4 * value[0], 4 * value[1]
    z = 0
    negated = x < 0
    if negated:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    record(name + ".x", x)
    record(name + ".y", y)
    x, y, z, directions = vectoring(x, y, z, name)

    xc, yc = KINV, 0
    for i, d in enumerate(directions):
        xc, yc = xc - d * (yc >> i), yc + d * (xc >> i)
        record(name + ".u", xc, yc)
    if negated:
        xc, yc = -xc, -yc

    record(name + ".r.acc", x * KINV)
    r = rnd(x * KINV, 18)
    record(name + ".r", r)
    return PhaseResult(u=(xc, yc), r=r, phase=z % (1 << ANGLE_BITS), x=x, y=y, z=z)


@dataclass
class Angle:
    c: int
    sigma: tuple
    d_p: int
    d_q: int
    u: tuple
    r: int
    theta: int
    rho: int
    s: int


def angle_unit(a, b, z):
    first = pass1(z)

    x, y = 2 * (a - b), 4 * first.r
    angle = 0
    if x < 0:
        x, y, angle = y, -x, 1 << (ANGLE_BITS - 2)
    record("pass2.x", x)
    record("pass2.y", y)
    x, y, angle, _ = vectoring(x, y, angle, "pass2")
    theta = rnd(angle, 1)
    record("theta", theta)
    record("rho.acc", x * KINV)
    rho = rnd(x * KINV, 17)
    record("rho", rho)
    record("d.acc", a + b + rho, a + b - rho)
    d_p = sat(rnd(a + b + rho, 1), 24)
    d_q = sat(rnd(a + b - rho, 1), 24)
    record("d", d_p, d_q)

    x, y, _ = rotation(KINV, 0, theta, "pass3")
    c = sat(x, 18)
    s = y
    record("c", c)
    record("s", s)
    record("sigma.acc", (s * first.u[0], s * first.u[1]))
    sigma = csat(crnd((s * first.u[0], s * first.u[1]), 16), 18)
    record("sigma", sigma)
    return Angle(c=c, sigma=sigma, d_p=d_p, d_q=d_q, u=first.u, r=first.r,
                 theta=theta, rho=rho, s=s)


# JACOBI SWEEPS

SWEEPS = 3


def jacobi_rounds(m):
    rounds = []
    for r in range(m - 1):
        ring = [1 + (k + r) % (m - 1) for k in range(m - 1)]
        pairs = [(0, ring[0])]
        for k in range(1, m // 2):
            pairs.append((ring[k], ring[m - 1 - k]))
        rounds.append([(min(p, q), max(p, q)) for p, q in pairs])
    return rounds


def rotate_pair(left, right, c, sigma):
    new_left = cadd(cscale(c, left), cmul(conj(sigma), right))
    new_right = cadd(cmul(cneg(sigma), left), cscale(c, right))
    return new_left, new_right


@dataclass
class Rotation:
    sweep: int
    round: int
    p: int
    q: int
    a: int
    b: int
    z: tuple
    angle: Angle
    matrix: list        # A after the rotation
    vectors: list       # V after the rotation


def jacobi(a, sweeps=SWEEPS):
    m = len(a)
    a = [row[:] for row in a]
    v = [[(1 << 22, 0) if k == l else (0, 0) for l in range(m)] for k in range(m)]
    record("A", *[x for row in a for x in row])
    trace = []
    for sweep in range(sweeps):
        for number, pairs in enumerate(jacobi_rounds(m)):
            for p, q in pairs:
                alpha, beta, pivot = a[p][p][0], a[q][q][0], a[p][q]
                angle = angle_unit(alpha, beta, pivot)

                for k in range(m):
                    if k in (p, q):
                        continue
                    left, right = rotate_pair(a[k][p], a[k][q], angle.c, angle.sigma)
                    record("A.acc", left, right)
                    a[k][p] = csat(crnd(left, 16), 24)
                    a[k][q] = csat(crnd(right, 16), 24)
                    a[p][k] = conj(a[k][p])
                    a[q][k] = conj(a[k][q])
                    record("A", a[k][p], a[k][q])
                a[p][p] = (angle.d_p, 0)
                a[q][q] = (angle.d_q, 0)
                a[p][q] = (0, 0)
                a[q][p] = (0, 0)

                for k in range(m):
                    left, right = rotate_pair(v[k][p], v[k][q], angle.c, angle.sigma)
                    record("V.acc", left, right)
                    v[k][p] = csat(crnd(left, 16), 24)
                    v[k][q] = csat(crnd(right, 16), 24)
                    record("V", v[k][p], v[k][q])

                trace.append(Rotation(sweep=sweep, round=number, p=p, q=q,
                                      a=alpha, b=beta, z=pivot, angle=angle,
                                      matrix=[row[:] for row in a],
                                      vectors=[row[:] for row in v]))
    return a, v, trace


def layer_columns(a):
    m = len(a)
    order = sorted(range(m), key=lambda k: (-a[k][k][0], k))
    return order[0], order[1]


def column(v, k):
    return [row[k] for row in v]


# LAYERS AND QUANTIZATION

def reduce_vector(vector):
    q = [csat(crnd(x, 8), 16) for x in vector]
    record("q", *q)
    powers = [power(x) for x in q]
    record("P", *powers)
    return q, powers


def overlap(kept, vector):
    acc = (0, 0)
    for k, e in zip(kept, vector):
        acc = cadd(acc, cmul(conj(k), e))
    record("t.acc", acc)
    t = crnd(acc, 22)
    record("t", t)
    o = power(t)
    record("o", o)
    return o


def assign_layers(kept, e1, e2):
    o11 = overlap(kept[0], e1)
    o22 = overlap(kept[1], e2)
    o12 = overlap(kept[0], e2)
    o21 = overlap(kept[1], e1)
    record("o.sum", o11 + o22, o12 + o21)
    swap = o11 + o22 < o12 + o21
    return swap, (o11, o22, o12, o21)


THRESHOLD_WIDEBAND = 92682      # round(2^16 sqrt 2)
THRESHOLD_SUBBAND = 46341       # round(2^16 / sqrt 2)


def wideband_amplitudes(powers):
    strongest = max(range(len(powers)), key=lambda i: (powers[i], -i))
    top = powers[strongest]
    record("T.acc", top * THRESHOLD_WIDEBAND)
    k1 = []
    for p in powers:
        level = 1 if p << 7 >= top else 0
        for j in range(1, 7):
            record("k1.acc", p << (23 - j))
            if p << (23 - j) >= top * THRESHOLD_WIDEBAND:
                level += 1
        k1.append(level)
    return strongest, k1


def carriers(k1, strongest, beams):
    k2_limit = 6 if beams == 4 else 4
    nonzero = sum(1 for level in k1 if level > 0)
    others = [i for i in range(len(k1)) if i != strongest and k1[i] > 0]
    others.sort(key=lambda i: (-k1[i], i))
    count = min(nonzero, k2_limit) - 1
    return others[:count], others[count:]


@dataclass
class WidebandLayer:
    column: int
    kept: list          # sat16(rnd(v, 8)), Q1.14
    powers: list
    strongest: int
    k1: list
    eight_psk: list
    qpsk: list


def quantize_wideband(vector, beams, column_index):
    q, powers = reduce_vector(vector)
    strongest, k1 = wideband_amplitudes(powers)
    eight, four = carriers(k1, strongest, beams)
    return WidebandLayer(column=column_index, kept=q, powers=powers, strongest=strongest,
                         k1=k1, eight_psk=eight, qpsk=four)


@dataclass
class SubbandLayer:
    q: list
    powers: list
    z: list
    phi: list
    phase: list         # reported phase field per coefficient
    k2: list


def quantize_subband(vector, wideband):
    q, powers = reduce_vector(vector)
    star = wideband.strongest
    z = []
    phi = []
    for i in range(len(q)):
        record("z.acc", cmul(q[i], conj(q[star])))
        value = csat(crnd(cmul(q[i], conj(q[star])), 8), 24)
        record("z", value)
        z.append(value)
        phi.append(pass1(value, "phase").phase)

    phase = [0] * len(q)
    k2 = [0] * len(q)
    for i in wideband.eight_psk:
        phase[i] = ((phi[i] + (1 << 16)) >> 17) % 8
        record("k2.acc", powers[i] << (23 - wideband.k1[i]), powers[star] * THRESHOLD_SUBBAND)
        if powers[i] << (23 - wideband.k1[i]) >= powers[star] * THRESHOLD_SUBBAND:
            k2[i] = 1
    for i in wideband.qpsk:
        phase[i] = ((phi[i] + (1 << 17)) >> 18) % 4
    return SubbandLayer(q=q, powers=powers, z=z, phi=phi, phase=phase, k2=k2)


# MATRIX PIPELINE

@dataclass
class Decomposition:
    shift: int
    xn: list
    y: list
    c: list
    a: list             # A before the sweeps
    final: list         # A after the sweeps
    v: list
    trace: list
    columns: tuple      # V column of layer 1 and layer 2


def decompose(entries, columns, cfg):
    shift, xn = normalize(entries, cfg.ports)
    y, c, a = project(xn, columns, cfg)
    final, v, trace = jacobi(a)
    return Decomposition(shift=shift, xn=xn, y=y, c=c, a=a, final=final, v=v,
                         trace=trace, columns=layer_columns(final))


# OCCASION

@dataclass
class Subband:
    covariance: list
    decomposition: Decomposition
    swap: bool
    overlaps: tuple
    layers: list


@dataclass
class Occasion:
    cfg: Config
    subbands: list
    wideband: list
    wideband_shift: int
    powers: list
    selection: Selection
    wideband_decomposition: Decomposition
    wideband_layers: list
    reports: list = field(default_factory=list)


def split_subbands(h, cfg):
    return [h[s * cfg.subband_size:(s + 1) * cfg.subband_size] for s in range(cfg.num_subbands)]


def run_occasion(cfg, grid_words, h, framing_error=0):
    """h[prb][port][antenna] holds (re, im) estimates for the occasion's PRBs in order."""
    covariances = [subband_covariance(prbs) for prbs in split_subbands(h, cfg)]
    wideband = wideband_covariance(covariances)

    shift, gn = normalize(wideband, cfg.ports)
    powers = beam_powers(gn, grid_words, cfg)
    selection = select_beams(powers, cfg)
    columns = basis(selection, grid_words, cfg)

    wide = decompose(wideband, columns, cfg)
    wide_layers = []
    for layer in range(cfg.rank):
        k = wide.columns[layer]
        wide_layers.append(quantize_wideband(column(wide.v, k), cfg.beams, k))

    subbands = []
    for covariance in covariances:
        part = decompose(covariance, columns, cfg)
        e1 = column(part.v, part.columns[0])
        e2 = column(part.v, part.columns[1])
        swap, overlaps = False, ()
        if cfg.rank == 2:
            swap, overlaps = assign_layers([w.kept for w in wide_layers], e1, e2)
        vectors = [e2, e1] if swap else [e1, e2]
        layers = [quantize_subband(vectors[l], wide_layers[l]) for l in range(cfg.rank)]
        subbands.append(Subband(covariance=covariance, decomposition=part, swap=swap,
                                overlaps=overlaps, layers=layers))

    occasion = Occasion(cfg=cfg, subbands=subbands, wideband=wideband, wideband_shift=shift,
                        powers=powers, selection=selection, wideband_decomposition=wide,
                        wideband_layers=wide_layers)
    occasion.reports = report_beats(occasion, framing_error)
    return occasion


# REPORT

def report_beats(occasion, framing_error=0):
    cfg = occasion.cfg
    layers = occasion.wideband_layers
    second = layers[1].strongest if cfg.rank == 2 else 0
    header = (occasion.selection.q1
              | occasion.selection.q2 << 2
              | occasion.selection.i_1_2 << 4
              | (cfg.rank - 1) << 11
              | (cfg.beams - 1) << 12
              | layers[0].strongest << 16
              | second << 19
              | cfg.num_subbands << 22
              | cfg.layout << 27
              | (framing_error & 1) << 29)

    amplitudes = 0
    for l, layer in enumerate(layers):
        for i, level in enumerate(layer.k1):
            amplitudes |= level << (32 * l + 3 * i)

    beats = [header, amplitudes]
    for subband in occasion.subbands:
        beat = 0
        for l, layer in enumerate(subband.layers):
            for i in range(cfg.m):
                beat |= (layer.k2[i] | layer.phase[i] << 1) << (32 * l + 4 * i)
        beats.append(beat)
    return beats


# LATENCY

ANGLE_CYCLES = 23      # angle unit, start to rotation factors
LANE_COUNTS = (3, 4)   # lane counts that the RTL supports


def check_lanes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"{lanes} lanes: the design supports {LANE_COUNTS}")


def ceil_div(a, b):
    return -(-a // b)


def entry_cycles(cfg, lanes):
    """Cycles of one PRB's 4E products on the lanes, and the stage that adds split entries."""
    return ceil_div(4 * cfg.entries, lanes) + (0 if lanes == 4 else 1)


def beam_row(lanes, pol, beam):
    if beam < lanes:
        return lanes * pol + beam
    return 2 * lanes + 2 * (beam - lanes) + pol


def update_cycles(cfg, lanes):
    """A rotation update takes 8 cycles for each group of LANES register-file rows in use."""
    rows = [beam_row(lanes, pol, beam) for pol in range(2) for beam in range(cfg.beams)]
    groups = max(rows) // lanes + 1
    return 8 * groups


def rotation_cycles(cfg, lanes):
    """Rotation loop period: the angle unit, or the update and the next pivot read."""
    return max(ANGLE_CYCLES + 1, update_cycles(cfg, lanes) + 3)


def eigen_cycles(cfg, lanes=4):
    m, n = cfg.m, cfg.n
    rotations = 3 * (m - 1) * m // 2
    boundary_waits = 184 if m == 4 else 0
    projection = ceil_div(cfg.beams, lanes) * (4 * n * n + 2 * m * n)
    return (projection + 60 + (rotations - 1) * rotation_cycles(cfg, lanes)
            + update_cycles(cfg, lanes) + boundary_waits)


def beam_power_cycles(cfg, lanes=4):
    n = cfg.n
    passes = ceil_div(cfg.grid_beams, lanes) + ceil_div(n, lanes)
    return passes * (lanes * n // 4 + 2 * n * n + 4 * n) + cfg.beams * n + n * n // 4 + 38


def quant_cycles(cfg, wideband):
    m, rank = cfg.m, cfg.rank
    if wideband:
        return m + 4 + rank * (11 * m + 6)
    assignment = 16 * m + 27 if rank == 2 else 0
    return m + 3 + rank * (8 * m + 15) + assignment


def latency_cycles(cfg, lanes=4):
    """Cycles from the last estimate beat to the rise of rpt_valid."""
    check_lanes(lanes)
    ports = cfg.ports
    words = cfg.entries // 2
    sum_pass = max(cfg.num_subbands + 1, 3)
    wideband = (entry_cycles(cfg, lanes) + (words + 1) * sum_pass + ports + beam_power_cycles(cfg, lanes)
                + eigen_cycles(cfg, lanes) + quant_cycles(cfg, True))
    subband = ports + 8 + eigen_cycles(cfg, lanes) + quant_cycles(cfg, False)
    return wideband + cfg.num_subbands * subband + 27


def prb_cycles(cfg, lanes=4):
    """Cycles per PRB with est_valid held high."""
    check_lanes(lanes)
    return ceil_div(4 * cfg.entries, lanes)
