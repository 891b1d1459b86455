power-01: power of the three workloads
======================================

The sign-off power check ran once for each workload on the final netlist of
route-01 at TT, with activity from the testbench's full, partial and idle
runs over the window that each run prints (two occasion periods of 85,000
``clk`` cycles, 199.9 us, after the grid table is loaded). The project's
script takes the SRAMs' share out of each total, because the targets are on
standard-cell power and that share (44.9 mW, with the 4 mW that the limits
add for each SRAM) is the same in every workload.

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
     - 59.12
     - 44.96
     - 14.15
     - 2.45
     - 4.43
     - 7.28
   * - partial
     - 50.91
     - 44.92
     - 5.99
     - 1.78
     - 1.74
     - 2.46
   * - idle
     - 46.87
     - 44.91
     - 1.96
     - 1.41
     - 0.42
     - 0.13

::

    standard-cell power: full 14.153 mW, partial 5.989 mW, idle 1.958 mW
    idle / full 0.138 (at most 0.15)
    partial / full 0.423 (at most 0.55)
    PASS

Idle keeps both clocks running with no occasion, so its power is the clock
tree up to the clock gates and the always-on control. It passes its bound
with little margin. The report's leakage of 1.05 mW includes the seven
SRAMs' 0.90 mW (128.9 uW each in the macro's view), so standard-cell
leakage is about 0.15 mW, 1% of full load.
The activity comes from a simulation without cell delays, so glitch power is
not counted, and the SRAM figures rest on the macro's typical-only view and
are estimates. The reports are excerpted in ``runs/excerpts/power/``.
