release-1.4: transmit covariance and derated SRAM checks
=========================================================

Release 1.4 is commit 4fa6628. Its layout, run release-08, was built from the
design files of commit 3531a22 on this machine with an empty build folder,
the flow pinned at 8 threads and synthesis and the views at 4. A clean clone
of commit 4516caa (same design files) with its own empty build folder gave
the same synthesized netlist, placed DEF, final DEF and final netlist, byte
for byte. Release 1.4 mends two faults of release 1.3:

- Every report named the mirror image of the channel's beam. The
  specification formed ``x[i][j]`` as the sum over antennas of
  ``h[i][a] conj(h[j][a])``, the conjugate of the transmit covariance, and
  the beam power of the conjugate covariance is that of the conjugate beam,
  ``v_(-m)``. Commit 4a76de6 takes operand A from slot j and the conjugated
  operand B from slot i at the intake's operand select, and the model, the
  plan, the cases and the tests follow (runs/conjugate-01.rst). The locked
  cases ``full`` and ``partial`` are those of the lock, which the model
  writes again bit for bit.
- The SRAM's checks had no derate. ``-cell_delay`` scales only the macro's
  clock-to-output arcs, so sign-off and every repair timed the 966 SRAM
  inputs against the view's own 50 ps of setup and hold. Commit 3531a22
  adds ``set_timing_derate -early/-late -cell_check 1.10`` on the macro to
  the functional constraints of both grades and to the shift constraints,
  and the views' constraints and the delivered SDCs follow (DR-12).

Nothing else in the RTL, the constraints or the layout scripts changed
against release 1.3. Times are wall-clock times from the machine's clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Commit
     - Time
     - Result
   * - synthesis and layout
     - ``make final``
     - 3531a22
     - 5 min 12 s
     - the flow's final report: +16.1 ps of setup at 1 GHz
   * - same, clean clone
     - ``make final`` in a clone of 4516caa
     - 4516caa
     - 6 min 37 s
     - the same netlists and DEFs
   * - slack at both grades
     - ``signoff run signoff/NAME.toml --only slack``
     - 3531a22
     - 6 min 45 s each, side by side
     - +199.8 and +23.8 ps of setup at SS, +6.1 ps of hold at FF
   * - views and own checks
     - ``make views scan-flush xcheck final-checks``
     - 3531a22
     - under 2 min after the views
     - 16 chains flushed, XCHECK PASS, SLVT 17.0%, 99.4% of flops gated
   * - view read-back
     - ``make views-readback views-readback-bad views-readback-1ghz``
     - 3531a22
     - 1 min 11 s
     - passed, the damaged copies failed
   * - recording runs, layout checks
     - ``signoff run signoff/NAME.toml --record --only`` every check but
       bench, coverage, mutants, gatesim, faults and rebuilt
     - 3531a22
     - 19 min 52 s and 22 min 18 s
     - every check passed but ``goals``, which needs the bench's figures
   * - power of the three workloads
     - ``make -j 3 power-ratio``
     - 3531a22
     - 29 min
     - ratios pass at both grades
   * - recording runs, bench checks
     - ``signoff run signoff/NAME.toml --record --only
       lock,design,bench,coverage,mutants,gatesim,goals,rebuilt,faults``
     - 0081a2b
     - 11 min 6 s and 9 min 42 s
     - every check passed but ``goals``, which needs the layout's figures;
       the mutant draws left a sixth survivor, an inverted read of bit 31
       of V(0,5), which led to run mutant-01
   * - same, with the cases of mutant-01
     - as above, both levels side by side
     - acac92d
     - 14 min 46 s and 14 min 21 s
     - as above, with 28 of 30 and 17 of 20 mutants caught and the same
       five survivors as release 1.3; ``runs/signoff.csv`` committed in
       4fa6628
   * - release runs
     - ``signoff run signoff/NAME.toml --release``
     - 4fa6628
     - 49 min 33 s for both (24 min 8 s and 25 min 25 s)
     - SIGNOFF PASS at both levels, 30 passed each, record compared,
       nothing open (``runs/excerpts/release-1.4_release.txt``)

``make signoff`` was not run as one command. Its parts ran as the rows
above give: the views, the scan flush, the four-state check, the Vt share and
clock-gating checks, the power ratios, and the sign-off runs as the release
runs, which check more than a plain run.

SRAM inputs
-----------

With the check derate the SRAM's setup and hold times are 55.0 ps. An
OpenSTA report of the worst pin on release-08's FF parasitics shows the
library hold time at 55.00 ps and a slack of +18.08 ps, and 50.00 ps and
+23.08 ps with the check derate set back to 1.0. Worst slack over the 966
SRAM input pins, from the recording runs' timing tables:

.. list-table::
   :header-rows: 1

   * - Check
     - 850 MHz
     - 1 GHz
   * - setup at SS, func
     - +333.5 ps (``u_cov_banks.g_bank[0].u_sram.u_macro/addr_in[3]``)
     - +157.5 ps
   * - hold at FF, func and shift
     - +18.1 ps (``u_grid.u_table.u_macro/wd_in[13]``)
     - +18.1 ps
   * - hold at SS
     - +89.7 ps
     - +89.7 ps

Figures
-------

From the recording and power runs of release-08, against release 1.3
(release-07). Power is the standard cells' at TT on the full-load workload
at each grade's clock; the SRAMs are shown apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, 850 MHz
     - 1.3, 1 GHz
     - 1.4, 850 MHz
     - 1.4, 1 GHz
   * - setup at SS, func
     - +187.1 ps
     - +11.1 ps
     - +199.8 ps
     - +23.8 ps
   * - hold at FF, func and shift
     - +8.3 ps
     - +8.3 ps
     - +6.1 ps
     - +6.1 ps
   * - shift setup at SS
     - +4.71 ns
     - +4.71 ns
     - +4.76 ns
     - +4.76 ns
   * - worst bounded crossing or asynchronous path
     - +818.8 ps
     - +63.9 ps
     - +827.9 ps
     - +126.5 ps (``scan_in[8]`` to ``u_ahb.commit_data[16]``)
   * - cells at synthesis
     - 61,837
     - same
     - 61,632
     - same
   * - routed cells without taps and fill
     - 69,298
     - same
     - 68,728
     - same
   * - of them hold cells
     - 306
     - same
     - 498
     - same
   * - standard-cell area
     - 12,332 um2
     - same
     - 12,327 um2
     - same
   * - full-load power: clock
     - 2.344 mW
     - 2.740 mW
     - 2.473 mW
     - 2.891 mW
   * - registers
     - 4.058 mW
     - 4.768 mW
     - 4.135 mW
     - 4.858 mW
   * - logic
     - 6.861 mW
     - 8.044 mW
     - 7.106 mW
     - 8.331 mW
   * - standard cells in all
     - 13.262 mW
     - 15.552 mW
     - 13.714 mW
     - 16.080 mW
   * - partial / idle load
     - 4.842 / 0.728 mW
     - 5.648 / 0.803 mW
     - 4.989 / 0.790 mW
     - 5.818 / 0.873 mW
   * - SRAMs (estimate)
     - 44.78 mW
     - 52.48 mW
     - 44.78 mW
     - 52.47 mW
   * - clock mean insertion / skew at SS
     - 363.8 / 42.0 ps
     - same
     - 337.4 / 38.8 ps
     - same
   * - SLVT share
     - 17.4%
     - same
     - 17.0%
     - same
   * - IR drop, worse rail
     - 0.26%
     - 0.31%
     - 0.42%
     - 0.49%
   * - wire
     - 689,454 um
     - same
     - 686,535 um
     - same
   * - cells from the ``clk`` port to a register (``make clock-plan``)
     - 9 to 11
     - same
     - 8 to 10
     - same
   * - single-load clock buffers
     - 61
     - same
     - 11
     - same
   * - mutants caught, all / control draw
     - 28 of 30 / 17 of 20
     - same
     - 28 of 30 / 17 of 20
     - same

Full-load power rose by 3.4% at 850 MHz. The bench's full-load workload is
the same file in both releases, but the mended covariance chooses other
beams and moves the datapath's activity, and the layout is a new one. The
figures were not split further between the two causes.

Weaknesses
----------

- The clock tree still misses its aims (``make clock-plan`` fails): 161
  registers sit 10 cells from the ``clk`` port, and 11 clock buffers drive
  one load.
- Input hold at FF ends at +6.7 ps (``est_data[65]``), against +17.8 ps
  listed for release 1.3's inputs.
- At 850 MHz the grid-write crossing exceeds its margin by 0.153 ns at SS,
  and at TT it keeps 2 ps (doc/interface.rst).
- Global routing leaves 21 places with 1 to 3 tracks of overflow near the
  channel between banks 2 and 3, which detailed routing clears
  (doc/floorplan.rst).
- The hold cells rose from 306 to 498; the split by stage is in
  doc/floorplan.rst. Which of them the SRAM inputs' 55 ps needs was not
  counted.

Not run
-------

- ``make signoff`` as one command (see above), and ``make clock-power``.
- No layout ECO: the layout is a new run of the unchanged flow.
