mutant-01: a test for the inverted read of V(0,5) at three lanes
================================================================

The sign-off mutant draw of the RTL at 850 MHz, after the covariance
convention was corrected, left one survivor more than before in the draw
over all modules::

    survivor 20 (all): rtl/ocsi_regfile.sv:101: u_regfile.g_row[0].g_col[5].v_q[31] inverted in '~v_q', in the logic of u_regfile.v_view (Yosys's $not, pin A, bit 31 of 48)

Every read of register-file entry V(0,5) then returns bit 7 of the
imaginary part inverted. The five older survivors are unchanged and keep
their reasons in the design review's Mutant survivors section. No RTL or
testbench file changed in this run. All runs used at most four threads.

Cause
-----

We applied the mutant to a copy of ``rtl/ocsi_regfile.sv`` for
``g_row[0].g_col[5]`` only (a generate branch that drops the inversion of
bit 31 of ``v_view``) and built it with ``--swap``. At three lanes it passed
all twelve bench runs.

``model/read_faults.py`` inverts the same bit at every read of the entry in
the Jacobi updates and at the quantizer's reads, and in the stored Y of the
projection, as the RTL does. The difference was in the place. It put matrix
index k in row and column k, or k - L + 4 for the second polarization,
which is the four-lane layout. At three lanes ``beam_row`` puts the second
polarization from row 3 and beam 3 of L = 4 in rows 6 and 7, so physical
V(0,5) holds matrix entry (0,6). The extremes occasion that was held to
catch V(0,5) caught matrix entry (0,5), which at three lanes sits in V(0,4).
The three-lane default came in after the occasions were first searched. The
model confirmed it: none of the six extremes occasions changes a report with
an inverted read of matrix entry (0,6), and the boundary occasions 0 and 2
change one with matrix entry (0,5). Two more RTL copies ran extremes alone,
with the case file of the time::

    V(0,5), four lanes:  BENCH FAIL occasion 2 report beat 3: got last 0 first 0 data 642d516090405000, expected last 0 first 0 data 642d518090405000
    V(0,4), three lanes: BENCH FAIL occasion 2 report beat 3: got last 0 first 0 data 642d516090405000, expected last 0 first 0 data 642d518090405000

Fix
---

A read fault now carries the lane count of the design, and its physical
places follow the model's ``beam_row`` (commit ec28080). The tests check
the rows of every matrix index against the register file's at both lane
counts. They fail on the old mapping (5 of 26 in
``model/tests/test_boundary_cases.py`` with the old ``physical_index`` put
back for the run). The four boundary occasions keep their turns, since
their search scores faults at four lanes and their required fault is
V(0,5) at four lanes.

A fifth boundary occasion follows them in ``extremes`` (commit 58f8758).
It turns coefficients 0 to 3 like the first, and its first pair must change
a report with V(0,5) bit 31 read inverted at three lanes. Seeds 312 to 317
gave no crossing that does, so ``--tries`` is now 10.
``python3 model/boundary_cases.py --search`` (first seed 301, 13 min 21 s,
one thread) gave recipes 303, 309, 310 and 311 again, then::

    occasion 4, seed 318
      pair 0: layer 1, coefficient 0, 34 of 80 row faults caught
      pair 1: layer 2, coefficient 1, 36 of 80 row faults caught
      pair 2: layer 2, coefficient 2, 30 of 80 row faults caught
      pair 3: layer 2, coefficient 3, 12 of 80 row faults caught

``extremes.hex`` was written again by ``model/gen_cases.py``. Its header
counts 7 occasions instead of 6, and the first six are unchanged, so any
fault that failed the run before still fails it at the same beat. The other
case files are the same bit for bit, the locked three included
(``python3 model/gen_cases.py --out /tmp/x full partial idle``). The model
predicts report beat 3 of the new occasion, ``17000ac0ff00e00b`` against
``17000ac0ff00e009``, with the three-lane fault, and the same beat with the
four-lane one.

The mutant copy now fails at both lane counts::

    three lanes: BENCH FAIL occasion 6 report beat 3: got last 0 first 0 data 17000ac0ff00e00b, expected last 0 first 0 data 17000ac0ff00e009 (test extremes, 371713.020 ns, clk cycle 316082)
    four lanes:  BENCH FAIL occasion 2 report beat 3: got last 0 first 0 data 642d516090405000, expected last 0 first 0 data 642d518090405000 (test extremes, 135701.580 ns, clk cycle 115392)

Read-fault coverage
-------------------

``python3 model/boundary_cases.py --coverage --processes 4`` (3 min 54 s)
counts, over the 128 inverted reads of each bit, those that change a
report. The four-lane count of the first four occasions is the figure that
conjugate-01 gave, so the new mapping leaves the four-lane faults as they
were.

.. list-table::
   :header-rows: 1

   * - Occasions
     - Lanes
     - Bit 4
     - Bit 5
     - Bit 6
     - Bit 7
     - Bit 8
   * - first four boundary occasions
     - 3
     - 57
     - 67
     - 85
     - 100
     - 109
   * - first four boundary occasions
     - 4
     - 57
     - 65
     - 86
     - 100
     - 110
   * - five boundary occasions
     - 3
     - 61
     - 76
     - 93
     - 107
     - 114
   * - five boundary occasions
     - 4
     - 61
     - 74
     - 94
     - 107
     - 115
   * - five random occasions
     - 3 and 4
     - 24
     - 26
     - 27
     - 30
     - 34

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (cc51525)
     - After (58f8758)
   * - mutant 20 copy, three lanes, twelve runs
     - 12 passed (survives)
     - 11 passed, ``extremes`` fails at occasion 6
   * - mutant 20 copy, four lanes
     - ``extremes`` fails at occasion 2 (run alone)
     - 11 passed, ``extremes`` fails at occasion 2
   * - ``make model-test``
     - not run
     - 235 passed
   * - ``make bench BENCH_JOBS=4`` (three lanes)
     - not run
     - 12 passed, 0 failed (198 s)
   * - ``make bench LANES=4 BENCH_JOBS=4``
     - not run
     - 12 passed, 0 failed (201 s)
   * - ``make gridmeet BENCH_JOBS=4``
     - not run
     - 2 passed, 12 phases placed at 1.176 ns and at 1.0 ns
   * - ``extremes`` alone, three lanes
     - 6 occasions, 4.8 s
     - 7 occasions, 5.1 s, latency 30,626 cycles

``python3 model/measure_peaks.py --stress 80`` prints the same table at
58f8758 as at cc51525, so the new occasion raises no peak of the width
analysis.

The copy of mutant 2 of the same draw (``wr_en[0]`` inverted in the V write
enable of ``g_row[3].g_col[7]``) was built as a check of the other caught
mutants and still fails ``l3_8x1``::

    BENCH FAIL occasion 1 report beat 3: got last 0 first 0 data 000be6f000000700, expected last 0 first 0 data 000bf6f000000700

Not run
-------

- Sign-off, ``signoff-quick`` and ``coverage-mutants``. The draw's other
  caught mutants were not run again, except mutant 2. No draw records
  ``extremes`` as the run that caught a mutant, and every other case file
  and the RTL are unchanged, so those runs behave as before.
- The five older survivors. Their reasons rest on the RTL for every valid
  configuration, and no RTL line changed.
- ``make gating-check``, ``range-asserts-bad`` and ``gridmeet-bad``.
