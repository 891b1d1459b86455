power-03: power of the three workloads on release 1.1
=====================================================

The sign-off power check ran once for each workload (``make -j 3
power-ratio``, part of ``make signoff``) on the final netlist of release-05
(clean clone of commit 4382986) at TT, with activity from the testbench's
full, partial and idle runs over two occasion periods of 102,000 ``clk``
cycles, as in power-02. The targets are on standard-cell power, so
``scripts/power_ratio.py`` takes the SRAMs' share out of each total.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - SRAMs (mW)
     - Standard cells (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
   * - full
     - 58.00
     - 44.75
     - 13.24
     - 2.36
     - 4.11
     - 6.77
   * - partial
     - 40.15
     - 35.48
     - 4.67
     - 1.00
     - 1.42
     - 2.25
   * - idle
     - 31.72
     - 31.19
     - 0.53
     - 0.31
     - 0.11
     - 0.11

::

    standard-cell power: full 13.243 mW, partial 4.668 mW, idle 0.530 mW
    idle / full 0.040 (at most 0.15)
    partial / full 0.352 (at most 0.55)
    PASS

.. list-table:: Against release 1.0 (power-02), standard cells
   :header-rows: 1

   * - Workload
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Change
   * - full
     - 13.074
     - 13.243
     - +1.3%
   * - partial
     - 5.500
     - 4.668
     - -15.1%
   * - idle
     - 1.827
     - 0.530
     - -71.0%

The core branch gate stops the tree of the core's units between occasions,
so idle clock power fell from 1.270 to 0.313 mW. The bank SRAMs' clocks stop
with it, and the SRAM estimate in idle fell from 44.9 to 31.2 mW. Partial
load leaves the block idle for most of each period (the plan's Power
workloads) and gains in proportion. A full-load occasion holds the block for
100,456 of each 102,000 cycles, so the gate is open nearly all the time, and
its own trunk for the ungated units and the deeper tree below it cost more
than the drive-4 gates and the shorter repair buffering saved
(runs/recovery-01.rst).

Leakage. The report's ``leakage_power_mw`` (0.990 mW at full load, 1.018 mW
in idle) includes the seven SRAMs' 0.902 mW (128.9 uW each in the macro's
view), so standard-cell leakage is 0.088 mW at full load and 0.116 mW in
idle, less than 1% of full load.

Clock power by level. ``make clock-power`` splits each run's clock power by
the level of the tree, from the same netlist, parasitics and activity as the
check; its tree totals equal the check's ``clock_power_mw``.

.. list-table:: Clock tree of ``clk`` by place, power in mW (release-05)
   :header-rows: 1

   * - Part
     - Cells
     - Full
     - Partial
     - Idle
     - Release 1.0 full
     - Release 1.0 idle
   * - buffers with no clock gate above them
     - 49
     - 0.239
     - 0.239
     - 0.239
     - 1.021 (207 cells)
     - 1.021
   * - clock gates, the branch gate included
     - 291
     - 0.125
     - 0.051
     - 0.012
     - 0.086 (290 cells)
     - 0.050
   * - buffers below a clock gate
     - 1,494
     - 1.935
     - 0.653
     - 0.001
     - 1.038 (1,298 cells)
     - 0.113
   * - whole ``clk`` tree
     - 1,834
     - 2.298
     - 0.942
     - 0.251
     - 2.145
     - 1.184

The ``hclk`` tree (52 cells) takes 0.062 mW in every workload. By level, the
idle power of ``clk`` stops below level 7: levels 8 and 9, 906 buffers,
draw 0.5 uW between them in idle and 0.702 mW at full load. The buffers
above every gate now number 49, against 207, because the tree of the core's
units hangs below the branch gate; at full load that tree runs nearly all
the time and costs about what the whole tree did in release 1.0. The tables
by level are in ``build/clock_power/`` of each build.

The SRAM share is the macro's typical-only Liberty view plus the 4 mW that
the specification adds for each SRAM, and is an estimate. The activity comes
from a simulation without cell delays, so glitch power is not counted. The
excerpts in ``runs/excerpts/power/`` are written by
``scripts/power_excerpt.py`` from each run's report.
