power-02: power of the three workloads on the released design
=============================================================

The sign-off power check ran once for each workload (``make -j 3
power-ratio``) on the final netlist of release-04 (commit d9e9113, three
lanes) at TT, with activity from the testbench's full, partial and idle
runs. Each run spans two occasion periods of 102,000 ``clk`` cycles
(239.9 us) after the grid table is loaded. Full load is 16 ports, 18
subbands, L = 4 and rank 2 over 144 PRBs. Partial load is 8 ports, 9
subbands, L = 4 and rank 1 over 72 PRBs at the same occasion rate. Idle
keeps both clocks running with no occasion. The targets are on
standard-cell power, so ``scripts/power_ratio.py`` takes the SRAMs' share
out of each total.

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
     - 58.03
     - 44.96
     - 13.07
     - 2.23
     - 4.11
     - 6.73
   * - partial
     - 50.42
     - 44.92
     - 5.50
     - 1.62
     - 1.63
     - 2.26
   * - idle
     - 46.74
     - 44.91
     - 1.83
     - 1.27
     - 0.43
     - 0.13

::

    standard-cell power: full 13.074 mW, partial 5.500 mW, idle 1.827 mW
    idle / full 0.140 (at most 0.15)
    partial / full 0.421 (at most 0.55)
    PASS

Against power-01 (four lanes, 85,000-cycle period) full-load power fell
from 14.15 to 13.07 mW and idle from 1.96 to 1.83 mW. The idle share rose
from 13.8% to 14.0% with the longer period, and stays under its bound
because the register file's write gate stops the clock above its 128 entry
gates between occasions (lanes-01). Idle power is mostly clock. Of its
1.827 mW, the clock network takes 1.270 mW, the sequential cells 0.425 mW
and the combinational cells 0.132 mW.

The sign-off report's ``leakage_power_mw`` (1.012 mW at full load, 1.045 mW
at idle) includes the seven SRAMs. The macro's Liberty view gives each a
cell leakage of 128.9 uW, or 0.902 mW for the seven. Standard-cell leakage
is the report's figure less the SRAMs' 0.902 mW, which gives 0.110 mW at
full load (0.8% of full-load power) and 0.143 mW at idle (7.8% of idle
power).

The SRAM share (44.9 mW) is the macro's typical-only Liberty view plus the
4 mW that the specification adds for each SRAM, and is an estimate. The
activity comes from a simulation without cell delays, so glitch power is
not counted. The parasitics are sign-off's extraction of the final layout.
The excerpts in ``runs/excerpts/power/`` are written by
``scripts/power_excerpt.py`` from each run's report.
