"""Model of the eigen engine with one register-file V entry read with some bits inverted."""
import contextlib
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ocsi_model as om


# PHYSICAL PLACES
# Matrix index k sits in the register-file row and column of its beam and polarization,
# which depend on the lane count. At three lanes and L = 4, row 5 is matrix index 6.

def physical_index(k, beams, lanes):
    polarization, beam = divmod(k, beams)
    return om.beam_row(lanes, polarization, beam)


def matrix_index(physical, beams, lanes):
    for k in range(2 * beams):
        if physical_index(k, beams, lanes) == physical:
            return k
    return None


@dataclass(frozen=True)
class ReadFault:
    row: int            # physical row of the V entry
    column: int         # physical column
    mask: int           # bits inverted in the 48-bit word, imaginary part in 47:24
    lanes: int          # lane count of the design that holds the entry

    def apply(self, value):
        word = (value[0] & 0xFFFFFF) | (value[1] & 0xFFFFFF) << 24
        word ^= self.mask
        return (om.signed(word, 24), om.signed(word >> 24, 24))

    def name(self):
        part = "imaginary" if self.mask >> 24 else "real"
        bit = (self.mask >> 24 if self.mask >> 24 else self.mask).bit_length() - 1
        return f"V({self.row},{self.column}) {part} bit {bit} at {self.lanes} lanes"


def bit_fault(row, column, bit, lanes):
    """Bit 0 to 47 of the stored word of physical V entry (row, column)."""
    return ReadFault(row, column, 1 << bit, lanes)


# JACOBI SWEEPS WITH THE FAULTY READ
# This is the model's jacobi with every read of V passed through read_v. The identity load
# writes V without reading it, and each update reads both columns before it writes them.

def faulty_jacobi(fault, beams):
    row = matrix_index(fault.row, beams, fault.lanes)
    column = matrix_index(fault.column, beams, fault.lanes)

    def read_v(v, k, l):
        if k == row and l == column:
            return fault.apply(v[k][l])
        return v[k][l]

    def jacobi(a, sweeps=om.SWEEPS):
        m = len(a)
        a = [r[:] for r in a]
        v = [[(1 << 22, 0) if k == l else (0, 0) for l in range(m)] for k in range(m)]
        for _ in range(sweeps):
            for pairs in om.jacobi_rounds(m):
                for p, q in pairs:
                    angle = om.angle_unit(a[p][p][0], a[q][q][0], a[p][q])

                    for k in range(m):
                        if k in (p, q):
                            continue
                        left, right = om.rotate_pair(a[k][p], a[k][q], angle.c, angle.sigma)
                        a[k][p] = om.csat(om.crnd(left, 16), 24)
                        a[k][q] = om.csat(om.crnd(right, 16), 24)
                        a[p][k] = om.conj(a[k][p])
                        a[q][k] = om.conj(a[k][q])
                    a[p][p] = (angle.d_p, 0)
                    a[q][q] = (angle.d_q, 0)
                    a[p][q] = (0, 0)
                    a[q][p] = (0, 0)

                    for k in range(m):
                        left, right = om.rotate_pair(read_v(v, k, p), read_v(v, k, q), angle.c, angle.sigma)
                        v[k][p] = om.csat(om.crnd(left, 16), 24)
                        v[k][q] = om.csat(om.crnd(right, 16), 24)

        # the quantizer reads the eigenvectors through the same port
        seen = [[read_v(v, k, l) for l in range(m)] for k in range(m)]
        return a, seen, []

    return jacobi


# PROJECTION WITH THE FAULTY READ
# The projection keeps Y[N + i][k] of the second polarization in V, row k and column i.
# This is the model's project with the reads of Y for C passed through read_y.

def faulty_project(fault, beams):
    def project(xn, columns, cfg):
        n, m = cfg.n, cfg.m

        def read_y(y, i, l):
            value = y[i][l]
            if i >= n and i - n == fault.column and physical_index(l, beams, fault.lanes) == fault.row:
                return fault.apply(value)
            return value

        y = [[None] * m for _ in range(cfg.ports)]
        for i in range(cfg.ports):
            for k in range(m):
                t = k // beams
                acc = (0, 0)
                for j in range(n):
                    acc = om.cadd(acc, om.cmul(xn[i][t * n + j], columns[k][j]))
                y[i][k] = om.csat(om.crnd(acc, 14), 24)

        c = [[None] * m for _ in range(m)]
        for k in range(m):
            t = k // beams
            for l in range(k, m):
                acc = (0, 0)
                for i in range(n):
                    acc = om.cadd(acc, om.cmul(om.conj(columns[k][i]), read_y(y, t * n + i, l)))
                c[k][l] = om.csat(om.crnd(acc, 14), 24)

        a = [[None] * m for _ in range(m)]
        for k in range(m):
            a[k][k] = (c[k][k][0], 0)
            for l in range(k + 1, m):
                a[k][l] = c[k][l]
                a[l][k] = om.conj(c[k][l])
        return y, c, a

    return project


@contextlib.contextmanager
def injected(fault, beams):
    """Runs the model with the fault in its projection and Jacobi sweeps."""
    originals = (om.jacobi, om.project)
    if fault is not None:
        om.project = faulty_project(fault, beams)
        if matrix_index(fault.row, beams, fault.lanes) is not None \
                and matrix_index(fault.column, beams, fault.lanes) is not None:
            om.jacobi = faulty_jacobi(fault, beams)
    try:
        yield
    finally:
        om.jacobi, om.project = originals
