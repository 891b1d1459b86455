release-1.0: the released design, signed off
============================================

Release 1.0 is commit 1d663b2. Its design files (RTL, constraints, flow and
sign-off configuration) are those of commit d9e9113; the commit between
them adds only ``runs/signoff.csv``, the run records and the floorplan notes.
The build, run release-04, went as follows on this machine (15 threads; the
flow pinned at 8, the views at 4):

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Commit
     - Time
     - Result
   * - synthesis
     - ``make synth`` in a clean clone with an empty build folder
     - d9e9113
     - 38 s
     - 60,162 cells
   * - layout and views
     - ``make signoff-record`` (floorplan to GDS, then ``make views``)
     - d9e9113
     - 3 min 25 s and 1 min 10 s
     - flow setup +11.9 ps, hold +10.0 ps
   * - recording sign-off run
     - ``make signoff-record`` (``signoff run --record``)
     - d9e9113
     - 33 min 49 s
     - SIGNOFF PASS; ``runs/signoff.csv`` written and committed in 1d663b2
   * - whole sign-off run
     - ``make signoff`` (scan flush, four-state check, Vt share, clock
       gating, then ``signoff run``), after a fast-forward of the same
       clone to 1d663b2, which rebuilt nothing
     - 1d663b2
     - 32 min 38 s
     - SIGNOFF PASS, 29 checks passed, record compared
   * - release run
     - ``signoff run signoff/ouidah_csi.toml --release``
     - 1d663b2
     - 31 min 22 s
     - SIGNOFF PASS, 29 checks passed, nothing open
   * - power workloads
     - ``make -j 3 power-ratio`` (power-02)
     - d9e9113
     - 22 min (full load), beside the recording run
     - idle 14.0%, partial 42.1%
   * - view read-back
     - ``make views-readback``, ``make views-readback-bad`` (views-02)
     - d9e9113
     - 12 s and 28 s
     - passed; both damaged copies failed

The whole run's verdict::

    PASS  slack        36 of 36 items passed, 909 s
    PASS  electrical   13 of 13 items passed, 901 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  mutants      2 of 2 items passed, 1439 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ouidah_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in ``make signoff``::

    16 chains of 1037 to 1038 flops, 16607 scan flops, 3 lockup latches
    16 passed, 0 failed
    XCHECK PASS
    cells 69267, SLVT 11.7%, most allowed 25%
    flops 16607, behind clock gates 16306 (98.2%), least allowed 90%

The release run::

    PASS  slack        36 of 36 items passed, 397 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ouidah_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - ``clk`` setup at SS, func
     - 1.176 ns
     - +24.9 ps
   * - ``clk`` hold at FF, func and shift
     - met
     - +9.8 ps
   * - ``hclk`` setup at SS, hold at FF
     - 2.5 ns
     - +705.0 ps, +15.2 ps
   * - scan shift setup at SS
     - 10 ns
     - +4.71 ns
   * - latency at full load
     - at most 85,000 cycles
     - 74,490 cycles
   * - intake, cycles per PRB x lanes
     - at most 546
     - 182 x 3 = 546
   * - cells, routed, without taps and fill
     - about 50,000 placed
     - 69,267 (71,327 placed with taps)
   * - die
     - at most 39,755 um2
     - 38,430 um2
   * - utilization after routing
     - no bound
     - 60.3%
   * - idle and partial power against full load, standard cells
     - 15% and 55%
     - 14.0% and 42.1%
   * - flops behind clock gates
     - at least 90%
     - 98.2%
   * - SLVT share
     - at most 25%
     - 11.7%
   * - static IR drop
     - 2% per rail
     - 0.26% on each rail
   * - clock skew, mean insertion at SS
     - no bound
     - 50.4 ps, 352.8 ps
   * - DRC and router violations
     - 0
     - 0 and 0
   * - mutants over all modules, control draw
     - 26 of 30, 85%
     - 28 of 30, 85%

Not checked: the GDS's SRAM cells are empty (the kit has no SRAM layout),
LVS traces the GDS's metal to the cells' pins without device extraction
(the kit has no LVS deck), the kit has no antenna rules, and SRAM timing and
power rest on the macro's typical-only view. The full verdict lines are in
``runs/excerpts/release-1.0_signoff.txt`` (whole run) and
``runs/excerpts/release-1.0_release.txt`` (release run).
