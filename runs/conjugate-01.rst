conjugate-01: cases and tests under the transmit covariance
===========================================================

The block used to form ``x[i][j] = sum over a of h[i][a] conj(h[j][a])``.
Since the estimate of port p at antenna a is ``H[a][p]``, that is the
conjugate of the transmit covariance R. The beam power ``w^H conj(R) w`` is
the power of ``conj(w)`` under R, and the conjugate of DFT beam ``v_m`` is
``v_(-m)``, so every report named the mirror image of the channel's beam.
Only beams that are their own mirror image (m = 0 or half the grid in each
dimension) came out right. Commit 4a76de6 swapped the operands at the
intake's operand select and in the model's PRB contribution, which now
takes ``conj(h[i][a]) h[j][a]``. No test had caught the fault, because the
model and the RTL shared it, and the one generator that built a channel on a
named beam (the layer swap case) built it with the same mirror.

This run mends the generators and adds two checks that tell the
conventions apart. Every run used the RTL, testbench and case files of
commit 4d556b0, and the old convention was tried by putting back one file
for the run, as given below. At most four threads were used.

Generators
----------

A channel that grid beam m serves carries ``conj(v_m)`` on its ports, up to
per-antenna and per-polarization factors. ``gen_cases.beam_ports`` gives
that vector, and the layer swap case's two paths and the aligned stress
occasions of ``model/measure_peaks.py`` use it. With the old steering vector
the layer swap generator stopped on its own check ("chosen beams [96, 36]",
the mirror images of 32 and 100). ``model/boundary_cases.py`` turned each
beam-domain coefficient along the beam's coefficients w, which under R moves
every coefficient of the group, so it now turns along ``conj(w)``. Its
recipes were searched again (``python3 model/boundary_cases.py --search``,
first seed 301, 12 min 3 s), which gave seeds 303, 309, 310 and 311, and
every pair sits on its edge. Random multipath draws were left as they were.

Every case file except the locked ``full``, ``partial`` and ``idle`` was
written again by ``model/gen_cases.py``, and ``gridmeet.hex`` by
``model/gen_gridmeet.py``. ``python3 model/gen_cases.py --out /tmp/x full
partial idle`` still writes the locked three bit for bit.

The read faults of V that the boundary occasions catch
(``python3 model/boundary_cases.py --coverage --processes 4``, 2 min 13 s)::

    boundary occasions (4): bit 4 57 of 128, bit 5 65 of 128, bit 6 86 of 128, bit 7 100 of 128, bit 8 110 of 128
    random occasions (4): bit 4 24 of 128, bit 5 26 of 128, bit 6 27 of 128, bit 7 30 of 128, bit 8 34 of 128

New checks
----------

- ``l2_8x1`` has a third occasion, a plane wave on beam m1 = 9 of the 8x1
  layout: port 8t + n carries ``1400 exp(-j 2 pi 9 n / 32) exp(j (0.9 a +
  0.4 t))`` at antenna a in all 16 PRBs. Its report header is ``090818b1``
  (q1 1, i_1_2 11, so beams 9 and 25, strongest coefficient 0). The
  generator stops if the model's strongest beam is not beam 9.
- ``model/tests/test_plane_waves.py`` builds twelve channels, three per
  layout, from TS 38.214's DFT beams (coefficient n1 N2 + n2 of column n1 and
  row n2) on L + 1 paths of one orthogonal group where the four antenna
  patterns allow. It checks q1, q2, i_1_2 and each layer's strongest
  coefficient against values worked out from the specification's
  definitions. The strongest beam of every case is not its own mirror
  image. The same channels unconjugated must fail the check. The file runs
  in 0.5 s.

Old convention
--------------

For the model, line 194 of ``model/ocsi_model.py`` was put back to
``cmul(h[i][a], conj(h[j][a]))`` for the run and restored after it::

    $ python3 -m pytest -q model/tests/test_plane_waves.py
    25 failed, 14 passed in 0.73s
    E       AssertionError: assert {'q1': 3, 'q2...rongest': [1]} == {'q1': 1, 'q2...rongest': [0]}
    E         {'i_1_2': 17} != {'i_1_2': 11}
    E         {'q1': 3} != {'q1': 1}
    $ python3 model/gen_cases.py --out /tmp/old l2_8x1
    RuntimeError: plane wave on beam 9: strongest beam 23

The 25 are the twelve channels, the twelve mirror checks and the single
plane wave. ``python3 -m pytest -q model/tests`` gave 42 failed, 115 passed
and 13 errors on that copy.

For the RTL, the operand select was taken from before the fix
(``git show 5a3f54f:rtl/ocsi_opsel.sv > build/old_opsel.sv``) and swapped in::

    $ python3 scripts/run_bench.py --build build/f1/conj_old --jobs 3 \
        --model tb/models/fakeram_256x128.v --model build/f1/models/cells.v \
        --swap rtl/ocsi_opsel.sv=build/old_opsel.sv --run '+test=l2_8x1'
    FAIL test=l2_8x1
    BENCH FAIL occasion 0 report beat 0: got last 0 first 1 data 00000000090a1920, expected last 0 first 1 data 0000000009031830

The testbench stops at its first failure, which here is the first random
occasion. To see the plane wave on its own, a case file that holds only
that occasion was written from the generator (``gen_cases.case_words`` with
``gen_cases.appended_occasions("l2_8x1", cfg)``) into
``build/f1/planewave_only/tests/cases/l2_8x1.hex``, and the same bench
binary ran ``+test=l2_8x1`` from that folder::

    BENCH FAIL occasion 0 report beat 0: got last 0 first 1 data 0000000009031913, expected last 0 first 1 data 00000000090818b1

The old RTL reports q1 3 and i_1_2 17 (beams 7 and 23) with coefficient 3,
beam 23 of the second polarization, as the strongest. Beam 23 is the mirror
image of beam 9. The four-lane build (``--lanes 4``) failed on the same beats with the same
data.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Old convention
     - Current design
   * - ``model/tests/test_plane_waves.py``
     - 25 of 39 fail
     - 39 passed
   * - plane-wave occasion alone, three lanes
     - FAIL, header ``09031913``
     - BENCH PASS, latency 8,877 cycles
   * - plane-wave occasion alone, four lanes
     - FAIL, header ``09031913``
     - BENCH PASS, latency 8,186 cycles
   * - ``l2_8x1``, three and four lanes
     - FAIL at occasion 0
     - pass
   * - ``make model-test``
     - 42 failed, 13 errors (``model/tests`` only)
     - 222 passed
   * - ``make bench BENCH_JOBS=4`` (three lanes)
     - not run
     - 12 passed, 0 failed
   * - ``make bench LANES=4 BENCH_JOBS=4``
     - not run
     - 12 passed, 0 failed
   * - ``make gridmeet BENCH_JOBS=4``
     - not run
     - 2 passed, 12 phases placed at 1.176 ns and at 1.0 ns
   * - ``make gating-check GATING_JOBS=4``
     - not run
     - 12 runs give equal outputs, 0 fail

Measured peaks
--------------

``python3 model/measure_peaks.py --stress 80`` at 4d556b0 now also counts
the occasions appended to a case. The width analysis quoted figures from an
earlier case set (the tree of 5a3f54f already gives C 409,888 and P
248,283,074 with the same command). The plane wave raises the beam power,
projection and matrix peaks, since its power lies on one beam. Every peak
stays inside its static bound.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width analysis before
     - conjugate-01
     - Static bound
   * - beam power p[b]
     - 697,783
     - 979,943
     - 2^20 (1 + 2^-12)
   * - projection Y
     - 159,107
     - 173,231
     - 2^20 (1 + 2^-13)
   * - matrix entry C, A
     - 407,947
     - 489,992
     - 2^20 + 2^8
   * - eigenvector entry V
     - 4,195,904
     - 4,195,584
     - 1.03 x 2^22
   * - coefficient power P
     - 245,803,048
     - 248,241,680
     - 2^29.1
   * - relative coefficient z
     - 960,168
     - 969,694
     - 2^21.1

The other signals of the table (x, S, the wideband sum, Xn, c and sigma)
kept their figures.

Not run
-------

- Sign-off, ``signoff-quick`` and ``coverage-mutants``, which runs inside
  the sign-off command. The mutant run reads the case files that changed
  here, so its result on them is unknown.
- ``range-asserts-bad`` and ``gridmeet-bad``.
- ``model/measure_errors.py``. The width analysis quotes none of its
  figures, and its random occasions were not changed.
- The old operand select on any run other than ``l2_8x1``.
