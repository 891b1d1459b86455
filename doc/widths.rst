Width analysis
==============

Every internal width of the datapath was fixed before the RTL by a static
range analysis and an error analysis. Both follow the method of *MiniBit:
Bit-Width Optimization via Affine Arithmetic* (section 3.1, range analysis,
and section 3.2, precision analysis) and of *Automated Fixed-Point Analysis
and Bit Width Selection in Digital Signal Processing Circuits Using Ptolemy*
(chapter 3, section 3.2 on affine arithmetic, and chapter 4, section 4.1 on
range arithmetic for error). The formats that result are the ones written in
the Arithmetic section of :doc:`plan`.

Method
------

- Each input part (the real or imaginary part of one estimate) is an affine
  form ``x = x0 + x1 e`` with its own noise symbol e in [-1, 1], so for a
  Q1.11 part ``x0 = -0.5`` and ``x1 = 2047.5`` in integer units.
- Additions and constant multiplications are exact on affine forms.
  Products of two forms add one new symbol for the non-affine term, bounded
  as in MiniBit section 3.1. Where that linearization is pessimistic, which
  the Ptolemy thesis shows for general multiplication in section 3.2, we
  bound the quadratic forms by the structure of the matrices instead: a
  covariance is positive semidefinite, so ``|X[i][j]| <= sqrt(X[i][i] X[j][j])``,
  and a unitary similarity keeps the eigenvalues.
- An affine form becomes an interval by summing the magnitudes of its
  residuals, and the integer bits follow from the larger end of that
  interval, as in MiniBit section 3.1.
- Every rounding is round half up, so it adds a new error symbol of half a
  unit in the last place (MiniBit section 3.2, Ptolemy thesis section 4.1).
  Errors are propagated with the same rules as ranges.
- Saturation is kept on every write as a guard. The bounds below show that
  no input in range reaches it.

Units: a covariance or matrix value is given in its stored integer units;
a coefficient in Q1.14, a rotation factor in Q1.16 and an eigenvector entry
in Q1.22 are given as real numbers.

Covariance
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bound
     - Width
     - Reason
   * - estimate part
     - [-2048, 2047]
     - 12
     - input, Q1.11
   * - one product part ``Re(conj(h_i) h_j)`` for one antenna
     - 2^23
     - 25, held in 28
     - two products of at most 2^22 each, in a lane result
   * - PRB contribution x[i][j]
     - 2^25
     - 27, held in 30
     - four antennas
   * - subband entry S[i][j]
     - 2^30
     - 32
     - at most 32 PRBs
   * - wideband sum before the shift
     - 9 x 2^30
     - 35, held in 37
     - at most 288 PRBs, summed over up to 18 subbands
   * - wideband entry G[i][j]
     - 9 x 2^27 + 1
     - 32
     - rounding shift by 3
   * - normalized entry Xn
     - 2^16 + 1
     - 18
     - the shift puts the largest diagonal below 2^16, and every entry is
       bounded by the largest diagonal

The range of a PRB contribution is exact: the extreme of
``sum over a of (I_i I_j + Q_i Q_j)`` is reached with every part at -2048.
The wideband entry is within half a unit of one eighth of a positive
semidefinite sum, which gives the extra unit in the bound of G and of Xn.

Beam power and projection
-------------------------

Grid coefficients are rounded DFT weights of modulus ``1/sqrt(N)``, so a
beam's norm is at most ``1 + sqrt(N) 2^-15``. The orthogonal beams of one
group make ``B^H B`` the identity up to the same rounding.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bound
     - Width
     - Reason
   * - beam-power product sum y[i]
     - N 2^16 (1 + 2^-13)
     - 21, held in 24
     - ``|Xn w| <= trace(Xn) |w|``
   * - polarization power p[b, t]
     - 2^19 (1 + 2^-12)
     - 21, held in 28
     - ``w^H Xn w <= trace |w|^2``
   * - beam power p[b]
     - 2^20 (1 + 2^-12)
     - 22, held in 29
     - two polarizations
   * - projection Y[i][k]
     - 2^20 (1 + 2^-13)
     - 22, held in 24
     - ``trace(Xn) <= 16 x 2^16``
   * - beam-domain entry C[k][l]
     - 2^20 (1 + 2^-12)
     - 22, held in 24
     - ``lambda_max(C) <= lambda_max(Xn)``

Jacobi sweeps
-------------

A rotation is a unitary similarity, so the eigenvalues of A stay those of C
and every entry stays within ``lambda_max(C) <= 2^20``, plus the rounding
that the sweeps add. The rounding symbols of one update are half a unit on
each output, and each of the 84 rotations at M = 8 touches an entry at most
twice per round, so the accumulated error stays below 2^8 units, far below
the three bits of headroom in 24.

The rotation factors come from the angle unit with an error of a few units
in 2^16 (below). ``c^2 + |sigma|^2`` therefore differs from 1 by less than
2^-12 per rotation, and after 84 rotations the columns of V keep a norm
within 1 +/- 0.03, so ``|V| < 1.03`` fits Q1.22 in 24 bits with a bit to
spare.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bound
     - Width
     - Reason
   * - matrix entry A[k][l]
     - 2^20 + 2^8
     - 22, held in 24
     - unitary similarity
   * - eigenvector entry V[k][l]
     - 1.03
     - Q1.22 in 24
     - near-unitary product of rotations
   * - lane accumulator
     - 2^42
     - 44, held in 48
     - at most eight complex terms of a 24-bit and a 16-bit part (projection
       and beam power), or two of a 24-bit and an 18-bit part (update)

Angle unit
----------

Pass 1 takes ``4 z`` with ``|z| <= sqrt(2) 2^23``. Each iteration grows the
vector by ``sqrt(1 + 4^-i)`` plus less than one unit per part from the
floored shifts, so after 16 iterations it is at most ``K |v0| + 40`` with
K = 1.6468, which is below 2^26.3. Pass 2 takes ``(2 (a - b), 4 r)`` with a
and b below 2^23 in magnitude and r below 2^23.5, which reaches at most
2^26.51. In vectoring x starts non-negative and never decreases, so x fits 27
bits without sign in passes 1 and 2. y never exceeds the larger of its start
and ``x >> i``, so it fits 27 bits with sign. Pass 3 starts from ``(KINV, 0)``
with ``KINV K = 2^16``, so c and s stay within 2^16 plus their error and fit
18 bits; x may go slightly negative there when the rotation passes 90
degrees.

Angles are binary, a full turn being 2^20. The atan table sums to 290,924,
so pass 1 ranges over [-290,924, 815,212] and pass 2 over [-290,924,
553,068]. ``theta = rnd(z, 1)`` needs the pass-2 angle unwrapped, so the angle
register is 21 bits with sign. The phase of pass 1 is taken modulo 2^20 only
at the end.

Sixteen iterations leave a residual angle below ``atan(2^-15)``, about
3 x 10^-5 rad. Each iteration truncates its two shifted terms, which adds at
most one unit per iteration on the 2^16 scale of pass 3, so c and s carry an
error of at most about 2^-11. That error is far below what the quantizer can
resolve (an eighth of a turn in phase, a factor of sqrt 2 in power).

Quantizer
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bound
     - Width
     - Reason
   * - reduced coefficient q
     - 1.03 in Q1.14
     - 16
     - from V
   * - coefficient power P
     - 2^29.1
     - 30, held in 32
     - ``Re q^2 + Im q^2``
   * - threshold ``T 46341``
     - 2^44.6
     - 45, held in 48 without sign
     - both thresholds use ``T 46341``, the wideband one with one shift
       less, which is the same test because 92682 = 2 x 46341. The test
       ``P 2^s >= D`` is made as ``P > (D - 1) >> s``, so P is never
       shifted up
   * - relative coefficient z
     - 2^21.1
     - 23, held in 24
     - ``rnd(q q*, 8)``
   * - overlap t
     - 1.03 in Q1.14
     - 16, held in 22
     - unit vectors
   * - overlap power o
     - 2^29.1
     - 30
     - two squares
   * - quantizer sums
     - 2^36.1
     - 38, held in 46
     - the overlap sum of 2L products of a Q1.14 and a Q1.22 part; P, z
       and the sum ``o(1,1) + o(2,2) - o(1,2) - o(2,1)`` are smaller

Measured peaks
--------------

``model/measure_peaks.py`` runs the model over every case that
``model/gen_cases.py`` writes and 80 occasions of random full-scale
estimates and records the largest magnitude of each signal. Every peak lies
within its static bound, and none reaches a saturation bound. The figures
are from run conjugate-01 (``python3 model/measure_peaks.py --stress 80`` at
commit 4d556b0).

.. list-table::
   :header-rows: 1

   * - Signal
     - Largest magnitude
     - Static bound
   * - PRB contribution x
     - 33,554,432
     - 2^25
   * - subband entry S
     - 1,073,741,824
     - 2^30
   * - wideband sum before the shift
     - 9,663,676,416
     - 9 x 2^30
   * - normalized entry Xn
     - 65,514
     - 2^16 + 1
   * - beam power p[b]
     - 979,943
     - 2^20 (1 + 2^-12)
   * - projection Y
     - 173,231
     - 2^20 (1 + 2^-13)
   * - matrix entry C, A
     - 489,992
     - 2^20 + 2^8
   * - eigenvector entry V
     - 4,195,584
     - 1.03 x 2^22
   * - c, sigma
     - 65,541, 65,542
     - 2^17
   * - coefficient power P
     - 248,241,680
     - 2^29.1
   * - relative coefficient z
     - 969,694
     - 2^21.1

Error bound of the report
-------------------------

The quantizer decides amplitudes on a grid of 1.5 dB steps and phases on a
grid of 45 degrees (22.5 degrees between decision lines). The fixed-point
eigenvector differs from the exact one by the rounding of the covariance
normalization (relative 2^-16), the projection (a few units of 2^20), the
sweeps and the angle unit (about 2^-11), so a decision can differ from the
floating-point one only when the exact value lies within a small margin of a
decision line. The model's tests hold the fixed-point report to a
floating-point reference under that condition.
