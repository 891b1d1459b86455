release-1.1: power recovery at the frozen outline, signed off
=============================================================

Release 1.1 is commit 7fbd61a. Its design files (RTL, constraints, flow and
sign-off configuration) are those of commit 4382986; the commit between them
adds only ``runs/signoff.csv``, the plan's freeze note and a run record. The
build, run release-05, was a clean clone of 4382986 beside an empty build
folder on this machine (15 threads; the flow pinned at 8, the views at 4):

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Commit
     - Time
     - Result
   * - synthesis, layout, views, recording run
     - ``make signoff-record`` in the clean clone
     - 4382986
     - 29 min 18 s in all
     - SIGNOFF PASS, 28 passed; ``runs/signoff.csv`` written and committed
       in 7fbd61a
   * - whole sign-off run
     - ``make signoff`` (scan flush, four-state check, Vt share, clock
       gating, ``signoff run``, then the three power runs), after a
       fast-forward of the same clone to 7fbd61a, which rebuilt nothing
     - 7fbd61a
     - 39 min 11 s in all
     - SIGNOFF PASS, 29 passed, record compared; power ratios pass
   * - release run
     - ``signoff run signoff/ouidah_csi.toml --release``
     - 7fbd61a
     - 25 min 56 s, beside the power runs
     - SIGNOFF PASS, 29 passed, nothing open
   * - view read-back
     - ``make views-readback views-readback-bad`` (views-03)
     - 7fbd61a
     - 48 s
     - passed; the three damaged copies failed
   * - clock power by level, cells by kind
     - ``make clock-power``, ``make cell-kinds`` (power-03)
     - 7fbd61a
     - about 6 min
     - tree totals equal the power check's clock figure

The whole run's verdict is in ``runs/excerpts/release-1.1_signoff.txt`` and
the release run's in ``runs/excerpts/release-1.1_release.txt``::

    PASS  slack        36 of 36 items passed, 536 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ouidah_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in ``make signoff``::

    16 chains of 1038 to 1039 flops, 16611 scan flops, 1 lockup latches
    16 passed, 0 failed
    XCHECK PASS
    cells 68966, SLVT 9.3%, most allowed 25%
    flops 16611, behind clock gates 16510 (99.4%), least allowed 90%
    standard-cell power: full 13.243 mW, partial 4.668 mW, idle 0.530 mW

``make gating-check`` passed all 12 bench runs on 4382986 before the release
build (outputs and the branch's 70 ungated registers equal with the branch
gate working and held open, no unit gate enabled behind the stopped branch).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Release 1.0 (release-04)
     - Release 1.1 (release-05)
   * - ``clk`` setup at SS, func
     - 1.176 ns
     - +24.9 ps
     - +34.2 ps
   * - ``clk`` hold at FF, func and shift
     - met
     - +9.8 ps
     - +10.2 ps
   * - ``hclk`` setup at SS, hold at FF
     - 2.5 ns
     - +705.0 ps, +15.2 ps
     - +721.8 ps, +15.4 ps
   * - scan shift setup at SS
     - 10 ns
     - +4.71 ns
     - +4.80 ns
   * - latency at full load
     - at most 85,000 cycles
     - 74,490 cycles
     - 74,490 cycles
   * - intake, cycles per PRB x lanes
     - at most 546
     - 182 x 3 = 546
     - 182 x 3 = 546
   * - cells at synthesis
     - about 50,000 placed
     - 60,162
     - 61,131
   * - cells routed without taps and fill
     - aim: 10% fewer
     - 69,267
     - 68,966 (0.4% fewer, aim missed)
   * - die
     - at most 39,755 um2
     - 38,430 um2
     - 38,430 um2 (frozen)
   * - idle / full, standard cells
     - at most 15%; aim at most 10%
     - 14.0%
     - 4.0% (aim met)
   * - partial / full, standard cells
     - at most 55%
     - 42.1%
     - 35.2%
   * - full-load standard-cell power
     - aim: 5% lower
     - 13.074 mW
     - 13.243 mW (1.3% higher, aim missed)
   * - idle standard-cell power
     -
     - 1.827 mW
     - 0.530 mW
   * - SRAM power estimate, full and idle
     -
     - 44.96 and 44.91 mW
     - 44.75 and 31.19 mW
   * - flops behind clock gates
     - at least 90%
     - 98.2%
     - 99.4%
   * - SLVT share
     - at most 25%
     - 11.7%
     - 9.3%
   * - static IR drop
     - 2% per rail
     - 0.26% on each rail
     - 0.30% VDD, 0.28% VSS
   * - clock skew, mean insertion at SS
     - no bound
     - 50.4 ps, 352.8 ps
     - 40.4 ps, 376.1 ps
   * - DRC and router violations
     - 0
     - 0 and 0
     - 0 and 0
   * - mutants over all modules, control draw
     - 26 of 30, 85%
     - 28 of 30, 85%
     - 28 of 30, 85%
   * - timing models against the netlist, with the derates
     - safe side
     - ``ahb_hreadyout`` 2.8 ps unsafe at FF
     - every output safe at SS and FF (views-03)

No uncertainty, derate, budget or limit was eased. The full-load power and
cell aims were missed; ``runs/recovery-01.rst`` gives the trials and what
limits each. The idle aim was met by the core branch gate.

Not checked: the GDS's SRAM cells are empty (the kit has no SRAM layout),
LVS traces the GDS's metal to the cells' pins without device extraction
(the kit has no LVS deck), the kit has no antenna rules, and SRAM timing and
power rest on the macro's typical-only view. ``hclk`` slacks are the worst
over endpoints whose register is clocked by ``hclk``, taken from the whole
run's timing tables; sign-off reports the worst over both clocks.

Aims in later releases
----------------------

Release 1.1's two missed aims were not reopened. Their figures in the
releases that followed, each at its grades:

.. list-table::
   :header-rows: 1

   * - Aim of release 1.1
     - Release 1.0
     - Release 1.1
     - Release 1.2, 850 MHz
     - Release 1.2, 1 GHz
     - Release 1.3, 850 MHz
     - Release 1.3, 1 GHz
   * - full-load standard-cell power, at least 5% below release 1.0
     - 13.074 mW
     - 13.243 mW
     - 15.161 mW
     - 17.781 mW
     - 13.262 mW
     - 15.552 mW
   * - routed cells without taps and fill, at least 10% fewer than
       release 1.0
     - 69,267
     - 68,966
     - 77,374
     - 77,374
     - 69,298
     - 69,298

Neither aim is met in release 1.2 or 1.3 (runs/release-1.2.rst,
runs/release-1.3.rst). The 1 GHz figures are at that grade's clock and
are not comparable with the 850 MHz aim.
