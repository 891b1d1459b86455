Ouidah-CSI specification
========================

Ouidah-CSI turns CSI-RS channel estimates into the Type II precoder report of
TS 38.214 clause 5.2.2.2.3. One instance serves every component carrier of the
modem. It accumulates the transmit covariance of each subband from the
estimate stream, finds the wideband beam group and the L strongest beams,
projects every covariance onto those beams, takes its eigenvectors with three
cyclic Jacobi sweeps and quantizes them into wideband amplitudes and subband
amplitudes and phases. The report leaves on a 64-bit valid/ready stream.

The block is one level, ``ouidah_csi``, hardened as an ASAP7 macro with a
die of 247.968 x 154.980 um and a core of 243.648 x 150.660 um. The core
clock ``clk`` runs at 850 MHz (1.176 ns), or at 1 GHz in the block's second
speed grade (see `Speed grades`_), and the fabric clock ``hclk`` at
400 MHz, asynchronous to it. Ports, registers and formats are in
:doc:`interface`. The width of every internal signal is derived in
:doc:`widths`, and the floorplan and clocking are in :doc:`floorplan`. The
review findings and the tests that cover them are in :doc:`design_review`.

.. toctree::

   interface
   widths
   floorplan
   integration
   design_review

The RTL was first frozen at commit 9d0751c, after the first full pass to GDS
(route-01). It changed after that for the lane count (run lanes-01, design
review DR-20 to DR-25) and for the register file's write gate (idle power,
lanes-01), and was frozen again at commit 15c68a1, the RTL of release 1.0.
For release 1.1 it changed for the idle clock power of power-02: a clock
gate above the core's units (design review DR-26 to DR-30) and clock gates of
drive 4 (recovery-01). The RTL of release 1.1 is frozen at commit 4382986,
and release 1.2, which adds the 1 GHz grade, keeps it unchanged. Release 1.3
(commit 1579a18, run release-07) changes it in two commits, both for the
synthesis warning SV-276 on reads whose index can pass the end of an array:

- Commit 9ca2835 puts a comment and an assertion beside each of the six
  reads that synthesis flags, in beam selection, the covariance banks, the
  eigen engine and the register file. The assertions stand in
  ``ifndef SYNTHESIS`` blocks, so they serve simulation only.
- Commit 5ec8e3f sets beam selection's idle compare lane to 0, so that at
  three lanes the power read stays inside the array in the cycles without a
  comparison, and its assertion now holds in every cycle (design review
  DR-44). SV-276 still names that read, for counter values that the counter
  never takes.

Release 1.4 (commit 4fa6628, run release-08) changes it in one commit.
Commit 4a76de6 changes the intake's operand select so
that the block forms the transmit covariance, ``x[i][j] = sum over a of
conj(h[i][a]) h[j][a]`` (see `Estimates and covariance`_), and the report
names the channel's beam and not its mirror image (run conjugate-01).
Operand A now comes from slot j and the conjugated operand B from slot i.
The change adds no register and keeps every width and cycle count.

Any later RTL change names the report, review finding or failing test that
calls for it.

Configuration
-------------

Software writes the configuration over AHB-Lite. The core takes a copy of it
before each occasion (see `Configuration copy`_), so every value below is
constant for the length of an occasion.

.. list-table::
   :header-rows: 1

   * - Field
     - Values
     - Meaning
   * - ``layout``
     - 0 to 3
     - antenna layout N1 x N2: 4x2, 8x1, 2x2, 4x1
   * - ``beams``
     - 2 to 4
     - L, beams per polarization
   * - ``rank``
     - 1 or 2
     - number of layers reported
   * - ``num_subbands``
     - 1 to 18
     - subbands in the occasion
   * - ``subband_size``
     - 4, 8, 16, 32
     - PRBs per subband
   * - ``first_prb``
     - 0 to 511
     - PRB index of the occasion's first PRB

The derived sizes are used throughout:

.. list-table::
   :header-rows: 1

   * - layout
     - N1, N2
     - O1, O2
     - N = N1 N2
     - ports P = 2N
     - grid beams NB = N1 O1 N2 O2
   * - 0
     - 4, 2
     - 4, 4
     - 8
     - 16
     - 128
   * - 1
     - 8, 1
     - 4, 1
     - 8
     - 16
     - 32
   * - 2
     - 2, 2
     - 4, 4
     - 4
     - 8
     - 64
   * - 3
     - 4, 1
     - 4, 1
     - 4
     - 8
     - 16

An occasion covers ``num_subbands`` x ``subband_size`` consecutive PRBs, at
most 288. Subband s holds the PRBs from ``first_prb + s * subband_size``
onward. PRB indices count modulo 512, so an occasion from ``first_prb`` 510
continues with PRBs 511, 0, 1 and so on. Ports 0 to N-1 are the first
polarization and N to 2N-1 the second. Within a polarization, port
n1 N2 + n2 sits at column n1 and row n2 of the array.

Occasion schedule
-----------------

Every step takes a number of cycles that depends on the configuration only.

#. Intake. For each PRB, P beats (ports 0 to P-1 in order) enter the sample
   buffer, and the lanes accumulate the PRB's covariance into the subband's
   bank.
#. Wideband sum. The subband covariances are added into the wideband
   covariance.
#. Beam power. Every grid beam's power is computed on the wideband
   covariance, then the orthogonal group and the L strongest beams of that
   group are chosen.
#. Wideband eigenvectors. The wideband covariance is projected onto the 2L
   beams, diagonalized by three Jacobi sweeps and quantized. The strongest
   coefficient, the wideband amplitudes and, at rank 2, the two eigenvectors
   are kept.
#. Subbands. For s = 0 to ``num_subbands`` - 1: projection, three sweeps,
   layer assignment (rank 2) and quantization against the kept wideband
   results, straight into the report buffer.
#. Report. Once the last subband is written, ``rpt_valid`` rises for the
   first beat.

The register file holds one matrix at a time, so no subband depends on
another subband's eigenvectors, only on the kept wideband results.

Datapath
--------

``LANES`` complex multiply-accumulate lanes serve every step that multiplies.
The count is a parameter of ``ouidah_csi`` and may be 3 or 4; an
elaboration check refuses any other value. The released design uses the
default, three. Each lane takes a 24-bit complex operand A and an 18-bit
complex operand B, forms the exact product, accumulates in 48 bits and
returns ``sat28(rnd(sum, shift))`` five cycles after the last term. The
operand select in front of the lanes chooses the source for each step and
holds the operands of an idle lane, whose pipeline is clock-gated. Every
sum is exact before its stated rounding, so the report does not depend on
the lane count, only the cycle counts do.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane use
     - Rate
   * - intake
     - the 4E products ``conj(h[i][a]) h[j][a]`` of a PRB form one stream in
       entry and antenna order, ``LANES`` a cycle. At four lanes lane a takes
       antenna a of one entry. At three lanes every entry spans two cycles,
       its antennas split 3+1, 2+2 or 1+3 between them in turn, and its two
       partial sums are added in a stage of their own
     - at most ceil(4E / ``LANES``) cycles a PRB and 4E / ``LANES`` on
       average: 136 and 36 at four lanes (16 and 8 ports), and at three
       181, 181 and 182 in turn at 16 ports, 48 at 8 ports (run ports-01)
   * - beam power
     - lane l holds one grid beam; the normalized wideband covariance is
       streamed to all lanes
     - ``LANES`` beams a pass: ceil(NB / ``LANES``) passes over the grid
       and ceil(N / ``LANES``) over the chosen group, the last of each
       partly idle
   * - projection
     - in the first pass lane l holds beam l (l < ``LANES``) of the
       polarization being formed. The second pass, at three lanes with
       L = 4, holds beam 3 on lane t alone, the owner of its row 6 + t, and
       the other two lanes are idle. All of Y is formed, then C column by
       column (see `Projection schedule`_)
     - ceil(L / ``LANES``) passes, each of 4N^2 cycles for Y and 2MN for C.
       The second pass takes as long as the first
   * - rotation update
     - two-term products ``c x + conj(sigma) y`` for the rows of A and then
       of V that each lane owns
     - 8 cycles for each group of ``LANES`` rows in use; one rotation every
       24 cycles, 27 at three lanes with L = 4

- The sample buffer holds one PRB (P slots of 96 bits). Entries issue in
  row-major order of the upper triangle, and slot i is free again after entry
  (i, P-1), so the next PRB's beats load while the last entries of this one
  issue and no PRB waits for its beats when ``est_valid`` is held high. At
  three lanes the operand select keeps a copy of the last antennas of each
  entry, which the lowest lanes take in the next cycle.
- A subband's read-modify-write takes one read and one write of its bank for
  every two entries (two entries a word), 136 bank cycles a PRB at 16 ports.
  At four lanes this keeps the bank busy in every cycle, which is why the
  wideband covariance is formed after the last beat and not during intake.
- More than four lanes are not offered. Five lanes would need one PRB every
  ceil(544 / 5) = 109 cycles and six every 91, but a PRB's read-modify-writes
  hold its bank for 136 cycles, so they would miss the intake goal without
  another memory map.
- Lane l owns the rows r of A and V with r mod ``LANES`` = l and writes only
  those rows, so each entry takes its data from one lane. Group g holds rows
  ``LANES`` g to ``LANES`` g + ``LANES`` - 1. Beam l < ``LANES`` of
  polarization t lies in row ``LANES`` t + l. At three lanes beam 3 lies in
  row 6 + t, owned by lane t, and group 2 holds rows 6 and 7 only. The rows
  that one projection pass writes for one polarization therefore lie in one
  group: rows 3t to 3t + 2 in the first pass and row 6 + t in the second. At
  four lanes lane l holds beam l of both polarizations in a single pass.
- Only one copy of each Hermitian pair is rewritten by a rotation or by the
  projection. A flag per pair marks which copy is current, and the other is
  read through the conjugate.
- The quantizer has its own small multiplier and uses the angle unit's phase
  port once the sweeps are done; the angle unit serves one operation at a
  time.
- At three lanes the operand select puts a 4:1 antenna select and the choice
  between the held and the new entry in front of each lane operand. Trial
  synthesis of the three-lane design met the clock by the layout estimate of
  synthesis, with +1 ps worst slack and 60,178 cells. The worst paths that
  the estimate lists end in the covariance banks' write data and the angle
  unit, and none of the listed paths passes through the operand select. The
  routed three-lane design met setup at SS in the flow, with +14.7 ps in the
  final report of run lanes-01. Both are the flow's figures from before
  sign-off. The three-lane layout of run release-08 meets setup at SS at
  sign-off with +199.8 ps at 850 MHz and +23.8 ps at 1 GHz.

Projection schedule
~~~~~~~~~~~~~~~~~~~

Let row(k) be the register-file row of matrix index k, that is of beam
``s_(k mod L)`` in polarization ``k div L`` (see above). The projection
forms all of Y before any of C.

- Y. For each port row i = 0 to P-1, for each polarization t of the beams
  and for each pass, the N terms j run on the lanes of that pass. Y[i][k] is
  stored transposed, in row(k) at column i of the A area for i < N and at
  column i - N of the V area for i >= N. C starts only when the lanes have
  drained, so every Y entry is written before the first read of C.
- C. For each column l = 0 to M-1 in index order, for each polarization t
  and for each pass, the N terms i read Y[tN+i][l] from row(l) of the A area
  (t = 0) or of the V area (t = 1) and broadcast it to the lanes of the pass.
  Each lane forms C[k][l] for its own beam k in polarization t. A result with
  k > l is dropped, and C[k][l] with k <= l is written to A at row(k),
  column row(l), the diagonal with its real part alone.
- V is loaded with the identity only after the last C write.

The passes are thus the innermost loop of both Y and C, and the passes of one
column and polarization read the same Y entries. A write of C[k][l] to A at
(row(k), row(l)) replaces Y[row(l)][k] where row(l) < N, and that entry is
read only for column k. For k < l, column k is complete before column l
starts. For k = l, the write comes at the end of the pass that holds beam l,
and the reads of row(l) that follow in column l either belong to a pass whose
only result is dropped (the second pass of the first polarization, C[3][l]
for l < 3) or read the V area (the second polarization). No C write reaches
the V area.

Take 4x2 with L = 4 at three lanes, where rows 0 to 2 hold beams 0 to 2 of
the first polarization, rows 3 to 5 those of the second, and rows 6 and 7
beam 3 of each. Column 4 (beam 0 of the second polarization, row 3) runs four
passes in this order:

.. list-table::
   :header-rows: 1

   * - Polarization, pass
     - Lanes (beams)
     - Reads
     - Writes to A at the end
   * - first, 1
     - 0, 1, 2 (beams 0 to 2)
     - Y[0..7][4] at A(3, 0..7)
     - C[0..2][4] at (0..2, 3)
   * - first, 2
     - 0 (beam 3)
     - Y[0..7][4] at A(3, 0..7)
     - C[3][4] at (6, 3)
   * - second, 1
     - 0, 1, 2 (beams 0 to 2)
     - Y[8..15][4] at V(3, 0..7)
     - C[4][4] at (3, 3), the others dropped
   * - second, 2
     - 1 (beam 3)
     - Y[8..15][4] at V(3, 0..7)
     - none, C[7][4] is dropped

C[3][4] reads Y[3][4] at A(3, 3) before C[4][4] replaces it. Were the first
pass run over all columns before the second, C[4][4] would overwrite A(3, 3)
before the second pass formed C[3][4] from it. An assertion in the RTL
checks in every simulation that no read of Y whose result is kept finds an
entry that C has already written.

Arithmetic
----------

All values are two's-complement integers. The notation is:

- ``rnd(x, k)``: rounding right shift, ``floor((x + 2^(k-1)) / 2^k)`` for
  k > 0 and ``x`` for k = 0. Ties round half up, toward plus infinity.
- ``satW(x)``: saturation to a W-bit signed range.
- Complex values carry the same operation on the real and imaginary parts.
- A complex product is formed exactly and accumulated exactly. Rounding and
  saturation happen only where a formula below writes them.

Every write into a bank or the register file and every kept wideband
coefficient saturates, and so does every value that a formula below writes
with ``sat``. Other registers are wide enough for every value of their
operands. The analysis in :doc:`widths` shows that no input in range reaches
a saturation bound, so saturation is a guard, not a function.

Estimates and covariance
~~~~~~~~~~~~~~~~~~~~~~~~

Beat data holds antenna a (0 to 3) in bits ``24a+23 : 24a``: the real part in
the low 12 bits and the imaginary part in the high 12 bits, Q1.11. Let
``h[p][a]`` be the estimate of port p at antenna a, that is the channel
H[a][p] from CSI-RS port p to receive antenna a, as in y = H W x.

For every PRB and every pair i <= j the contribution is::

    x[i][j] = sum over a of conj(h[i][a]) * h[j][a]

which is exact in 27 bits. The subband covariance is the exact sum of its PRBs'
contributions, stored as ``sat32``. Only the upper triangle is stored, in
row-major order: entry ``e(i, j) = i P - i (i - 1) / 2 + (j - i)``, so there
are E = P(P+1)/2 entries (136 or 36) in E/2 words. Word w holds entry 2w in
bits 63:0 (real part in 31:0) and entry 2w+1 in bits 127:64. Subband s lives
in bank ``s mod 6`` from address ``68 * (s div 6)``.

The wideband covariance is formed after the last beat::

    G[i][j] = sat32(rnd(sum over s of S_s[i][j], 3))

and word w of it lives in bank ``w mod 6`` at address ``204 + (w div 6)``.
The shift by 3 keeps 288 PRBs in 32 bits.

For i > j a covariance is read as ``conj(X[j][i])``. Where a covariance is
normalized, the stored upper entry is rounded first and then conjugated,
because ``rnd(-x)`` differs from ``-rnd(x)`` on a tie.

Normalization
~~~~~~~~~~~~~

Before beam power or projection, a covariance X is scaled by its own shift::

    m  = max over i of Re X[i][i]
    sh = max(0, bitlen(m) - 16)
    Xn[i][j] = sat18(rnd(X[i][j], sh))

``bitlen(m)`` is the number of bits of the non-negative value m (0 for 0).
The largest diagonal entry of Xn is then below 2^16, and every entry of a
positive semidefinite matrix is bounded by it.

Grid table and beams
~~~~~~~~~~~~~~~~~~~~

Beam b occupies words 2b and 2b+1 of the grid table. Coefficient n (0 to 7)
lies in word ``2b + n div 4``, at bits ``32 (n mod 4) + 15 : 32 (n mod 4)``
(real) and the 16 bits above (imaginary), Q1.14. Only n < N is read. Grid
beam ``b = m1 * N2 O2 + m2`` is the DFT beam (m1, m2) of TS 38.214; its
coefficient n1 N2 + n2 weights the port of that column and row.

Beam power
~~~~~~~~~~

For every grid beam b with coefficients w, and each polarization t::

    y[i]   = sat24(rnd(sum over j < N of Gn[tN+i][tN+j] * w[j], 14))
    p[b,t] = sat28(rnd(sum over i < N of Re(conj(w[i]) * y[i]), 14))
    p[b]   = p[b,0] + p[b,1]

Group and beam selection
~~~~~~~~~~~~~~~~~~~~~~~~

The beams of group (q1, q2) are ``m1 = O1 n1 + q1``, ``m2 = O2 n2 + q2`` for
n1 < N1 and n2 < N2, and their index within the group is ``n = N1 n2 + n1``.

- The chosen group is the one that holds the strongest grid beam (largest
  p[b], lowest b on a tie). The sum of a group's N beam powers cannot serve,
  because the N beams of a group are orthonormal and their sum is the trace
  of the covariance for every group.
- Within the chosen group the L beams with the largest power are chosen; on a
  tie the lower n wins. They are ordered by increasing n: s_0 < ... < s_(L-1).
- ``i_1_2 = sum over l < L of C(N - 1 - s_l, L - l)``, with C(x, y) = 0 for
  x < y, as TS 38.214 clause 5.2.2.2.3 gives it.

The beam-domain basis B has 2L columns. Column k (t = k div L) holds beam
``s_(k mod L)``'s coefficients in rows tN to tN+N-1 and zeros elsewhere.

Projection
~~~~~~~~~~

For each covariance X (wideband first, then each subband), with its own Xn::

    Y[i][k] = sat24(rnd(sum over j < N of Xn[i][tN+j] * w_k[j], 14))       t = k div L
    C[k][l] = sat24(rnd(sum over i < N of conj(w_k[i]) * Y[tN+i][l], 14))  t = k div L, k <= l

The beam-domain matrix A (size M = 2L) takes C for k < l, ``conj(C[k][l])``
below the diagonal, and ``Re C[k][k]`` with a zero imaginary part on the
diagonal, so A is Hermitian exactly.

Jacobi sweeps
~~~~~~~~~~~~~

The eigenvector matrix V starts as the identity in Q1.22 (``2^22`` on the
diagonal). Three sweeps run, each of M-1 rounds of M/2 disjoint pairs. Round
r (0 to M-2) uses ``ring[k] = 1 + (k + r) mod (M - 1)`` for k = 0 to M-2 and
the pairs, in this order::

    (0, ring[0]), (ring[1], ring[M-2]), (ring[2], ring[M-3]), ...

Each pair is taken as (p, q) with p < q. At M = 6 and 8 a round's first pair
shares no index with the previous round's last pair; at M = 4 it always does.

For pair (p, q) the angle unit takes ``a = Re A[p][p]``, ``b = Re A[q][q]``
and ``z = A[p][q]`` and returns c, sigma, d_p and d_q (below). Then, for every
k other than p and q::

    A'[k][p] = sat24(rnd(c * A[k][p] + conj(sigma) * A[k][q], 16))
    A'[k][q] = sat24(rnd(-sigma * A[k][p] + c * A[k][q], 16))
    A'[p][k] = conj(A'[k][p]),  A'[q][k] = conj(A'[k][q])

and ``A'[p][p] = d_p``, ``A'[q][q] = d_q``, ``A'[p][q] = A'[q][p] = 0``. For
every k, including p and q::

    V'[k][p] = sat24(rnd(c * V[k][p] + conj(sigma) * V[k][q], 16))
    V'[k][q] = sat24(rnd(-sigma * V[k][p] + c * V[k][q], 16))

This applies ``A <- G^H A G`` and ``V <- V G`` with
``G = [[c, -sigma], [conj(sigma), c]]`` on rows and columns p and q.

Rotations of one round are disjoint, so the angle of the next pair may be
computed while the previous update runs. An angle starts only after every
update that writes its pivots has been written back, which keeps the result
equal to the sequential order above.

Angle unit
~~~~~~~~~~

The angle unit is an iterative CORDIC with n = 16 iterations a pass, three
iterations a cycle. Angles are binary: a full turn is 2^20. The table is
``atan[i] = round(atan(2^-i) * 2^20 / (2 pi))`` for i = 0 to 15, and
``KINV = 39797`` (``round(2^16 / K)``, K the gain of 16 iterations).
Shifts are arithmetic (floor).

Vectoring, ``vec(x, y, z)``: for i = 0 to 15, with d = +1 if y >= 0 and -1
otherwise::

    x, y, z = x + d (y >> i),  y - d (x >> i),  z + d atan[i]

Rotation, ``rot(x, y, z)``: for i = 0 to 15, with d = +1 if z >= 0 and -1
otherwise::

    x, y, z = x - d (y >> i),  y + d (x >> i),  z - d atan[i]

Pass 1, the pivot's phase. ``(x, y) = (4 Re z, 4 Im z)``, ``z0 = 0``; if
x < 0 then ``(x, y) = (-x, -y)`` and ``z0 = 2^19``. Run ``vec`` and keep the
16 directions d_i. A second datapath starts from ``(KINV, 0)`` and replays
them as ``xc, yc = xc - d (yc >> i), yc + d (xc >> i)``; if x was negated,
``(xc, yc)`` is negated at the end. Then ``u = (xc, yc)`` is the phase factor
in Q1.16 and ``r = rnd(x_16 * KINV, 18)`` is the pivot's magnitude.

Pass 2, twice the rotation angle. ``(x, y) = (2 (a - b), 4 r)``, ``z0 = 0``;
if x < 0 then ``(x, y) = (y, -x)`` and ``z0 = 2^18``. Run ``vec``. Then
``theta = rnd(z_16, 1)`` and ``rho = rnd(x_16 * KINV, 17)``, and::

    d_p = sat24(rnd(a + b + rho, 1))
    d_q = sat24(rnd(a + b - rho, 1))

Pass 3, cosine and sine. ``rot(KINV, 0, theta)`` gives ``c = sat18(x_16)`` and
``s = y_16``. Then ``sigma = sat18(rnd(s * u, 16))``, real and imaginary part
each.

Each pass takes six cycles, five of three iterations and one of iteration
15 alone. Counted from the angle unit's start, pass 1 runs in cycles 1 to 6,
r is formed in cycle 7, pass 2 runs in cycles 8 to 13 and pass 3 in 14 to
19, and the two products of sigma take cycles 20 and 21. c, sigma, d_p and
d_q are loaded at the end of cycle 22 and signalled done in cycle 23. With
the pivot read that is 24 cycles, against the specification's 26. A phase
for the quantizer runs pass 1 alone and is done in cycle 7. An assertion in
the RTL checks both counts in every simulation.

Eigenvalues and layers
~~~~~~~~~~~~~~~~~~~~~~

After the sweeps the eigenvalue of column k is ``Re A[k][k]``. Layer 1 takes
the column with the largest one (lowest k on a tie) and layer 2 the largest of
the rest. The eigenvector is that column of V.

For the wideband covariance, the quantizer keeps ``sat16(rnd(v, 8))`` of each
layer's eigenvector (Q1.14).

At rank 2 each subband's two eigenvectors e1, e2 are assigned to layers by
their overlap with the kept wideband eigenvectors k1, k2::

    t(x, y) = rnd(sum over i of conj(kx[i]) * ey[i], 22)
    o(x, y) = Re t(x, y)^2 + Im t(x, y)^2

If ``o(1,1) + o(2,2) >= o(1,2) + o(2,1)`` then e1 is layer 1, otherwise the
two are swapped. A subband whose strongest eigenvector follows the second
wideband layer is then quantized against the right reference.

Quantization
~~~~~~~~~~~~

Each layer's eigenvector v (Q1.22, 2L coefficients) is reduced to
``q[i] = sat16(rnd(v[i], 8))`` and its coefficient powers are
``P[i] = Re q[i]^2 + Im q[i]^2``.

Wideband, per layer:

- The strongest coefficient ``i*`` has the largest P (lowest i on a tie).
  With ``T = P[i*]``, the wideband amplitude ``k1[i]`` is the number of
  thresholds j = 0 to 6 that P[i] passes, where threshold 0 is
  ``P[i] * 2^7 >= T`` and threshold j >= 1 is
  ``P[i] * 2^(23 - j) >= T * 92682``. The levels are those of the clause's
  wideband amplitude table, and each decision threshold lies halfway between
  two levels on a logarithmic scale; 92682 is ``round(2^16 sqrt 2)``. The
  strongest coefficient always has ``k1 = 7``.
- The coefficients with ``k1 > 0`` other than ``i*`` are ranked by k1, higher
  first, lower i on a tie. The first ``min(M_l, K2) - 1`` of them carry a
  subband amplitude and an 8-PSK phase, where M_l is the number of
  coefficients with ``k1 > 0`` and K2 is 4 for L = 2 or 3 and 6 for L = 4.
  The rest with ``k1 > 0`` carry a QPSK phase only. Coefficients with
  ``k1 = 0`` and ``i*`` carry nothing.

Subband, per layer, with e its eigenvector and ``q``, ``P`` formed as above:

- ``z[i] = sat24(rnd(q[i] * conj(q[i*]), 8))``. Its phase ``phi[i]`` comes from a
  pass-1 vectoring of z[i] in the angle unit, taken modulo 2^20.
- 8-PSK phase: ``(phi + 2^16) >> 17`` modulo 8. QPSK phase:
  ``(phi + 2^17) >> 18`` modulo 4.
- Subband amplitude: ``k2[i] = 1`` when
  ``P[i] * 2^(23 - k1[i]) >= P[i*] * 46341``, else 0. The threshold sits
  halfway between the two subband levels on a logarithmic scale; 46341 is
  ``round(2^16 / sqrt 2)``.

Size
----

The block was estimated at about 50,000 placed cells beside the seven
SRAMs, with the lane count as the parameter that sets the size. Three lanes
came nearest (run lanes-01), and the block is built with three. The
measured count stays well above the estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
   * - synthesis, three lanes
     - 61,632 (16,611 registers)
   * - detailed placement and its repair, with tap cells
     - 71,809
   * - global routing and its repair, with tap cells
     - 73,800
   * - routed, with tap cells
     - 73,800
   * - routed, without tap and fill cells (sign-off's count)
     - 68,728

The counts are those of run release-08, without the seven SRAMs. Synthesis
and the routed count without taps and fill are sign-off's figures.
Synthesis' own report counts 61,639 cells, the SRAMs included. The placed
and globally routed counts are those of the DEFs that the two stages write,
and the routed count with taps that of the flow's final report. All three
include the 5,072 tap cells, and routing adds only fill cells. Three
things set the count, and the lanes are a small share of it:

- The register file holds one subband's beam-domain matrix A, its
  eigenvectors V and the projection's Y as 6,394 flops, 6,144 of them for
  the entries, because the rotation loop reads and writes several entries a
  cycle and an SRAM cannot serve it.
- The kit's flops have an inverted output only. Of the 9,178 inverters at
  synthesis, 3,802 take a flop's output. The full adders ``FAx1`` give
  their outputs inverted too, and 2,244 inverters take those.
- The clock tree (1,366 cells), the hold cells (498, all but 16 of them
  added after placement) and the repair after the tree add 1,991 cells
  after placement.

The register-file flops are counted in the synthesis netlist by instance
name, the inverters by what drives them and the cells that the flow adds by
the names that it gives them (``make cell-kinds``). The
design was neither padded nor cut to reach the estimate. Growth from
synthesis to placement is recorded in lanes-01.

Latency
-------

The latency runs from the cycle in which the occasion's last beat transfers
to the cycle in which ``rpt_valid`` rises. Every step's cycle count depends on
the configuration and the lane count only. With P ports, N = P/2,
E = P(P+1)/2 entries, W = E/2 words, NB grid beams, M = 2L, rank R and
S subbands::

    latency   = T_entries + (W + 1) T_sum + P + T_beam + T_eig + T_quant_wb
                + S (P + 8 + T_eig + T_quant_sb) + 27

    T_entries = ceil(4E / LANES), plus 1 at three lanes
    T_sum     = max(S + 1, 3)
    T_beam    = (ceil(NB / LANES) + ceil(N / LANES)) (LANES N/4 + 2 N^2 + 4 N)
                + L N + N^2/4 + 38
    T_eig     = ceil(L / LANES) (4 N^2 + 2 M N) + 60
                + (3 M (M - 1)/2 - 1) T_rot + T_upd + T_wait
    T_upd     = 24 at three lanes with L = 4, else 16
    T_rot     = max(T_angle + 1, T_upd + 3)
    T_angle   = 23
    T_wait    = 184 at M = 4, else 0
    T_quant_wb = M + 4 + R (11 M + 6)
    T_quant_sb = M + 3 + R (8 M + 15) + (16 M + 27 at R = 2)

The terms are, in order: the last PRB's products (and at three lanes the
stage that adds an entry's partial sums), the wideband sum, the normalization
of the wideband covariance, beam power and selection, the wideband
eigenvectors and their quantization, then per subband its normalization,
eigenvectors and quantization. Beam power takes LANES N/4 cycles to load each
pass's coefficients and 2N^2 + 4N for its terms.

The rotation loop takes T_rot cycles per rotation and the last rotation ends
with its update of T_upd cycles. Normally the loop is set by the pivot read
and the 23 cycles of the angle unit, 24 cycles, with the previous update
running alongside. An update of 24 cycles and the next pivot read share the
register file's read ports, so at three lanes with L = 4 the loop takes 27
cycles. That update keeps its own copy of c and sigma, so the next angle
starts while it runs. At M = 4 each round boundary adds a wait of 23 cycles,
because the next pivots share an index with the last update.

An update addresses one read a cycle, group by group, all of A first and
then all of V. In each group of rows k it takes four cycles, in this order:
``c A[k][p]``, ``conj(sigma) A[k][q]``, ``-sigma A[k][p]`` and
``c A[k][q]``. The first two terms give A'[k][p] and the last two A'[k][q].
Counting from the update's first read address as cycle 0, a read addressed
in cycle c takes its data from the register file in cycle c + 1, and the
result of a term pair whose last term is addressed in cycle c is written at
the end of cycle c + 8. With G groups in use the update takes
T_upd = 8G cycles: G = 2 at four lanes and at three lanes with L <= 3, and
G = 3 at three lanes with L = 4, where rows 6 and 7 form the third group.

The last A result of an update is therefore written at the end of its cycle
4G + 7, and the V part follows. The next update addresses its first read
T_rot cycles after the previous update's, so the margin between the last A
write of one update and the first A read of the next is:

.. list-table::
   :header-rows: 1

   * - Lanes, L
     - Last A write (end of cycle)
     - Next update's first read (cycle)
     - Cycles between
   * - three, L = 4
     - 19
     - 28
     - 8
   * - four, or three with L <= 3
     - 15
     - 25
     - 9

For example, in round 0 at L = 4 the update of pair (0, 1) writes A'[7][1]
in its third group, at the end of cycle 19. The update of pair (2, 7) that
follows reads entry (1, 7) for row 1 in its first group, through the
conjugate of that copy, in cycle 27 + 2 = 29.

Every update uses the same order, so the margin does not depend on where the
V part sits. Were the V terms formed first, the last A write of one update
and the first A read of the next would both move 4G cycles later. A read
always sees the previous update's write when T_rot >= 4G + 7, that is 19
cycles at G = 3, and T_rot is never below the 24 cycles of the pivot read and
the angle unit. Besides this margin, an update starts only once the previous
update's A writes have landed, and at the margins above this never delays an
update. An assertion in the RTL checks in every simulation that no update
reads an A entry before the previous update's write of it has landed.

The bench checks every run against this formula at the design's lane count
and prints the result as ``FIGURE latency_cycles``. ``make bench`` builds
three lanes and ``make bench LANES=4`` builds four. The figures below are
those of the runs ``test=full`` and ``test=partial`` on the RTL of commit
4a76de6: at three lanes from the bench of release-08's sign-off, and at
four lanes from the same bench built with four lanes, as ``make bench
LANES=4`` builds it. Both columns equal the formula.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Latency at four lanes (cycles)
     - Latency at three lanes (cycles)
   * - 4x2, L = 4, rank 2, 18 subbands (full load)
     - 60,340
     - 74,490
   * - 2x2, L = 4, rank 1, 9 subbands (partial load)
     - 24,223
     - 28,426

The full-load figure is 71% of the 85,000-cycle limit at four lanes and 88%
at three.

Power workloads
---------------

The power figures come from three testbench runs. Each covers a window of
two occasion periods of 102,000 core cycles (120 us at 850 MHz), and a
workload with occasions offers its first beat at the start of each period.

.. list-table::
   :header-rows: 1

   * - Workload
     - Configuration
     - PRBs per occasion
     - Occasions in the window
   * - full
     - 4x2, L = 4, rank 2, 18 subbands of 8 PRBs from PRB 0
     - 144
     - 2
   * - partial
     - 2x2, L = 4, rank 1, 9 subbands of 8 PRBs from PRB 24
     - 72
     - 2
   * - idle
     - that of full, enabled, with no beats offered
     - none
     - 0

The block takes one occasion at a time. It accepts the next occasion's first
beat only after the report has been sent and the configuration copied. At
three lanes the intake takes 181, 181 and 182 cycles a PRB in turn, 544 / 3
on average (run ports-01), and the bench's run ``test=full`` has a latency
of 74,490 cycles (release-08's sign-off), so a full-load occasion holds the
block for at most 144 x 544 / 3 + 74,490 + 20 = 100,622 cycles and the
copy. The same run on release 1.3's RTL, from a copy of the bench that
prints the cycle of each occasion's first beat and of each rise
of ``est_ready``, gives 100,456 cycles from the first beat to ``est_ready``
rising again, the copy included, for both occasions. The period is 1,544
cycles (1.5%) longer, so the full workload runs the block at the highest
occasion rate that it sustains at full load and three lanes, to within that
1.5%. A partial-load occasion holds the block for 31,859 and 31,860 cycles
of the same period, counted the same way. These occupancies were not
measured again on the RTL of commit 4a76de6, whose latencies and intake
cycles in the bench are those of release 1.3. At four lanes the full-load
occasion is shorter, since both the intake (136 cycles a PRB) and the
latency (60,340 cycles) are.

Speed grades
------------

One layout serves two speed grades, each signed off at a level of its own.
The function is the same cycle for cycle in the core clock, so latency,
throughput and the power workloads are the same in core cycles, and time in
the workloads' window shrinks with the clock (102,000 cycles are 102 us at
1 GHz). Where a request crosses between ``hclk`` and ``clk`` (the
configuration copy, grid-table writes, BUSY and the framing error), its
length in core cycles follows the ratio of the clocks, as it does for any
phase of them. :doc:`interface` and `Configuration copy`_ give those lengths
for both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ouidah_csi``
     - ``ouidah_csi_1ghz``
   * - ``clk`` in functional mode
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
   * - ``clk`` uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - Bound on a crossing or an asynchronous input
     - one period of the capturing clock (1.176 ns into ``clk``, 2.5 ns into
       ``hclk`` and from ``hresetn``)
     - one core period, 1.000 ns, in both directions
   * - Active SRAM for the IR-drop analysis
     - 4.0 mW
     - 4.7 mW
   * - Die, at most
     - 39,755 um2 (the outline at RTL freeze)
     - 38,431 um2 (release 1.1's outline)

Everything else is common: ``hclk`` at 400 MHz, the port budgets in
picoseconds (estimate stream 470 ps, report stream 530 ps, AHB-Lite
1.25 ns), scan shift at 100 MHz on both clock ports, 16 chains, at most 25%
SLVT cells, at least 90% of the flops behind clock gates, a static drop of
at most 2% per rail, idle and partial power at most 15% and 55% of full
load at TT, and signals on M1 to M7. Both configurations hold the die, the
core and every pin's shape, edge and order to the final layout of release
1.1 (the frozen check, from a start view that ``scripts/frozen_start.py``
writes from that layout).

The layout is closed at 1 GHz. Synthesis and layout read the 1 GHz
functional constraints (``constraints/ouidah_csi_1ghz_func.sdc``), and the
850 MHz constraints are used by its sign-off and its views only. The
changes that took release 1.1's RTL from 131.6 ps short of 1 GHz after
global routing (trial g1) to a final layout that meets it with +23.8 ps of
setup at SS at sign-off (run release-08) are:

- Synthesis at its top effort. The kit's full adder ``FAx1`` has one drive
  only, so repair cannot size up the chains of it that the lanes' products
  are built from (134 ps short at global routing, trial s_max). Release
  1.2 barred it, which cost 7,271 cells and 1.55 mW of logic power at
  1 GHz (trials s_max and s_nofa). Release 1.3 allows it again with its
  delay counted 1.4 times in synthesis, so that adders stay where sums have
  time and leave the late products. Synthesis also gives each clock gate's
  clock pin a latency of -100 ps and the core branch gate's -250 ps. These
  were meant to build the enables for the gates' early clock, but synthesis
  carries such a latency to the registers behind the gate as well (design
  review DR-40), so they offset whole groups of paths in its estimate. The
  layout and sign-off do not see them. In release-08 synthesis gives 61,632
  cells without the SRAMs, 4,331 of them ``FAx1``.
- A clock tree of LVT buffers from a ``BUFx24`` root (:doc:`floorplan`,
  Clock tree). The derate falls on the share of each path's clock that its
  two ends do not share, so a shorter insertion leaves less of it. LVT
  buffers took 45 to 80 ps off the insertion of an RVT tree on the same
  placement (trial c_lvt against s_max). The mean insertion at SS is
  337.4 ps in release-08. An RVT tree missed by 48 to 53 ps at global
  routing on release 1.3's placement (trials i4 and i5).
- The 23 clock gates whose enables come from input ports in the same cycle
  take the SLVT twin of the gate after placement. In release-08's sign-off
  at 1 GHz the tree clocks the worst of them, an intake slot gate, 192 ps
  before the register from which the port budgets count (SS, with
  derates), and its SLVT gate takes 41.8 ps of enable setup, against 72 ps
  for the RVT gate in trial s6. The 16 intake slot gates went from 48 ps
  short at global routing (trial i1) to met (trial i3), and keep +42.0 ps
  at sign-off in release-08.

The RTL is that of release 1.1 with the two changes for SV-276 and the
covariance change given at the top of this specification. No register was
added or removed (16,611 flops at synthesis in release-06 and release-08),
and the full-load latency is 74,490 cycles in both.

Configuration copy
------------------

The core asks the fabric side for a snapshot of CTRL and CONFIG after each
core reset, after each report has been sent and whenever the fabric side
flags a change, provided no occasion is running. A write to CTRL or CONFIG,
of any value, and a fabric reset raise that flag. While a copy is pending or
in flight ``est_ready`` is low. The copy is what the intake uses to find an
occasion's first beat, so a core reset alone never leaves the intake waiting
for a PRB that the fabric registers no longer name.

The copy is a request from the core and an answer from the fabric side, each
taken through a two-stage synchronizer, and its length follows from their
edges. With dr and da the crossing delays of the request and the answer, as
for a grid-table write in :doc:`interface`, a CTRL or CONFIG write to an
idle core runs as follows:

- ``est_ready`` falls at the third rising edge of ``clk`` after the ``hclk``
  edge that ends the write. The request rises two ``clk`` edges later, at R.
- The fabric side samples the request at the first rising edge of ``hclk``
  at least dr after R, takes the snapshot two edges later and answers at the
  edge after that.
- The core samples the answer at the first rising edge of ``clk`` at least da
  after it, at A, and ``est_ready`` rises at A + 4 Tclk. It is therefore low
  for (A - R) / Tclk + 6 cycles.
- The request of a copy falls two ``clk`` edges before ``est_ready`` rises,
  and the answer is withdrawn at the third ``hclk`` edge after that. A new
  request waits until the third ``clk`` edge after the withdrawal, so a
  write that reaches the core soon after a copy can hold ``est_ready`` low
  for a few cycles more.
- A write that lands after the snapshot of a copy in flight keeps the flag
  set, so a second copy follows before ``est_ready`` rises.

.. list-table:: ``est_ready`` low for a configuration copy, dr = da = 0
   :header-rows: 1

   * -
     - 850 MHz
     - 1 GHz
   * - one copy, request without a wait
     - 13 to 15 cycles
     - 14 or 15 cycles
   * - one copy, any time after the previous one
     - 13 to 17 cycles
     - 14 to 19 cycles
   * - two copies, the second for a write after the first's snapshot
     - 30 to 34 cycles
     - 34 to 37 cycles

The figures are those of the RTL over a sweep of the clock phase (run
ports-01). Within the crossing bounds of the functional constraints each
delay can move its sampling edge one edge later, the request's by up to
three ``clk`` cycles and the answer's by one. A copy in a layout can
therefore take up to four cycles more than the table gives, and the wait
for a withdrawal can grow by as much again.

Reset
-----

Reset lengths, crossing behaviour and what each reset does alone are given in
:doc:`interface`.
