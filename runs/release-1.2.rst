release-1.2: the 1 GHz grade on release 1.1's outline, signed off at both grades
=================================================================================

Release 1.2 is commit 608a0b8. Its design files (RTL, constraints, flow
and sign-off configurations) are those of commit 5c7d4f9; the commits
between them add the sign-off record, documents, run records and two make
targets that build nothing (``make views-readback-1ghz`` and the per-grade
``make excerpts``). The RTL is that of release 1.1 (commit 4382986):
``git diff 4382986 5c7d4f9 -- rtl/`` is empty. The build, run release-06,
was a clean clone of 5c7d4f9 beside an empty build folder on this machine
(15 threads; the flow pinned at 8, the views at 4). Its final DEF is equal,
byte for byte, to that of b2 and of an earlier clean build of fb85dd4
(speed-01).

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Commit
     - Time
     - Result
   * - synthesis, layout, views, scan flush, four-state check, shares
     - ``make final views scan-flush xcheck final-checks`` in the clean
       clone
     - 5c7d4f9
     - 9 min 43 s
     - 16 chains pass; XCHECK PASS; SLVT 14.2%; 99.4% of flops gated
   * - recording runs
     - ``make signoff-record`` (both levels, one after the other)
     - 5c7d4f9
     - 61 min 52 s, beside a local CI run and two power runs
     - SIGNOFF PASS at both levels, 29 passed each; ``runs/signoff.csv``
       written and committed in 608a0b8
   * - whole sign-off runs and power
     - ``make signoff`` (scan flush, four-state check, Vt share, clock
       gating, ``signoff run`` of each level, then the six power runs),
       after a fast-forward of the clone to 608a0b8, which rebuilt nothing
     - 608a0b8
     - 57 min 38 s; the six power runs had been made beforehand in the
       same clone (``make -j 2 power-reports``, beside the recording runs),
       so the power step reused them
     - SIGNOFF PASS at both levels, 30 passed each, record compared;
       power ratios pass at both grades
   * - release runs
     - ``signoff run signoff/ouidah_csi.toml --release``, then
       ``signoff run signoff/ouidah_csi_1ghz.toml --release``
     - 608a0b8
     - 50 min 28 s for both
     - SIGNOFF PASS at both levels, 30 passed each, nothing open
   * - view read-back
     - ``make views-readback views-readback-bad`` and
       ``make views-readback-1ghz``
     - 5c7d4f9's views
     - 1 min 34 s and 28 s
     - passed; the three damaged copies failed; with the 1 GHz constraints
       the netlist read back at +5.42 ps of setup at SS and +10.00 ps of
       hold at FF
   * - cells by kind
     - ``make cell-kinds``
     - 5c7d4f9
     - under a minute
     - below

The whole runs' verdicts are in ``runs/excerpts/release-1.2_signoff.txt`` and
the release runs' in ``runs/excerpts/release-1.2_release.txt``; the worst
paths of each mode and the clock report are in
``runs/excerpts/ouidah_csi/`` and ``runs/excerpts/ouidah_csi_1ghz/``.

Before and after
----------------

Release 1.1 is run release-05 at 850 MHz. Release 1.2 is one layout,
release-06, signed off at both grades. Power is standard-cell power at TT
from the sign-off power check, SRAMs apart, at each grade's clock; SRAM
power is the typical-only view's estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1, 850 MHz
     - Release 1.2, 850 MHz
     - Release 1.2, 1 GHz
   * - ``clk`` setup at SS, func
     - 1.176 ns / 1.000 ns
     - +34.2 ps
     - +181.6 ps
     - +5.6 ps
   * - ``clk`` hold at FF, func and shift
     - met
     - +10.2 ps
     - +9.0 ps
     - +9.0 ps
   * - ``hclk`` setup at SS, hold at FF
     - 2.5 ns
     - +721.8 ps, +15.4 ps
     - +631.5 ps, +11.8 ps
     - +631.5 ps, +11.8 ps
   * - worst bounded crossing or asynchronous path
     - one capturing period / 1.000 ns
     - met
     - +815.4 ps
     - +99.7 ps (``scan_in[4]`` to ``u_ahb.commit_data[79]``)
   * - scan shift setup at SS
     - 10 ns
     - +4.80 ns
     - +4.76 ns
     - +4.76 ns
   * - latency at full load
     - at most 85,000 cycles
     - 74,490 cycles
     - 74,490 cycles
     - 74,490 cycles
   * - intake, cycles per PRB x lanes
     - at most 546
     - 546
     - 546
     - 546
   * - angle computation
     - at most 26 cycles
     - 24 cycles
     - 24 cycles (RTL assertion, every run)
     - 24 cycles
   * - starting utilization
     - 54% sized the outline
     - 54.08%
     - 57.2% in the frozen core (recorded)
     - same
   * - cells at synthesis
     - about 50,000 placed
     - 61,131
     - 68,831
     - 68,831
   * - cells routed without taps and fill
     - (release 1.1 aim: 10% below release 1.0's 69,267)
     - 68,966
     - 77,374
     - 77,374
   * - standard-cell area, utilization of the core
     -
     - 12,197 um2, 60.4%
     - 13,364 um2, 63.6%
     - same
   * - die
     - at most 39,755 / 38,431 um2
     - 38,430 um2
     - 38,430 um2, frozen
     - same
   * - full, partial, idle standard-cell power
     - (release 1.1 aim: full 5% below release 1.0's 13.074 mW)
     - 13.243, 4.668, 0.530 mW
     - 15.161, 5.435, 0.772 mW
     - 17.781, 6.341, 0.852 mW
   * - idle / full, partial / full
     - at most 15%, 55%
     - 4.0%, 35.2%
     - 5.1%, 35.8%
     - 4.8%, 35.7%
   * - clock power at full load
     -
     - 2.360 mW
     - 2.753 mW
     - 3.217 mW
   * - SRAM power estimate at full load
     -
     - 44.75 mW
     - 44.76 mW
     - 52.46 mW
   * - flops behind clock gates
     - at least 90%
     - 99.4%
     - 99.4%
     - 99.4%
   * - SLVT share
     - at most 25%
     - 9.3%
     - 14.2%
     - 14.2%
   * - static IR drop
     - 2% per rail
     - 0.30% VDD, 0.28% VSS
     - 0.38% VDD, 0.35% VSS
     - 0.44% VDD, 0.42% VSS
   * - clock skew, mean insertion at SS
     -
     - 40.4 ps, 376.1 ps
     - 35.3 ps, 334.2 ps
     - same
   * - hold cells at global route
     -
     - 1,436 (304 for shift alone)
     - 1,137 (none for shift alone)
     - same
   * - mutants, all and control draws
     - 85%, 70%
     - 93.3%, 85%
     - 93.3%, 85%
     - 93.3%, 85%
   * - DRC, router violations
     - none
     - 0, 0
     - 0, 0
     - same
   * - LVS
     - clean
     - by traced connectivity
     - by traced connectivity (the kit has no LVS deck)
     - same
   * - scan flush, four-state check
     - pass
     - 16 chains pass; 8 of 8 outputs known after reset
     - 16 chains pass; 8 of 8 outputs known after reset
     - same netlist

Cells by kind (``make cell-kinds``; release 1.1 from power-03):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1, synthesis
     - Release 1.1, routed
     - Release 1.2, synthesis
     - Release 1.2, routed
   * - flops
     - 16,611
     - 16,611
     - 16,611
     - 16,611
   * - clock gates
     - 299
     - 299
     - 299
     - 299
   * - lockup latches
     - 0
     - 1
     - 0
     - 3
   * - inverters
     - 9,191
     - 10,941
     - 7,574
     - 9,799
   * - buffers
     - 164
     - 5,150
     - 254
     - 5,433
   * - delay cells
     - 0
     - 743
     - 0
     - 341
   * - other logic
     - 34,864
     - 35,216
     - 44,091
     - 44,883
   * - of the buffers, inverters and delay cells: clock tree, hold, repair
     -
     - 1,587, 1,532, 4,503
     -
     - 1,493, 1,225, 5,443
   * - all without physical cells and SRAMs
     - 61,131
     - 68,966
     - 68,831
     - 77,374

The logic grew by 9,227 cells at synthesis, all of it from building sums and
products without ``FAx1``; inverters fell by 1,617 and hold and delay cells by
709, mostly the 304 hold cells that only scan shift needed.

What was not run or is open
---------------------------

- Capture is not a sign-off mode; its clocking is a requirement on the test
  program (DR-31).
- The timing models' read-back compares output arcs only, as in release 1.1.
- The local CI run (5c7d4f9, 31 min 36 s) ran beside the recording run and
  two power runs, so its time is longer than CI alone would take.
