recovery-01: power and area trials for release 1.1
==================================================

Release 1.0 left two figures worth recovering: idle standard-cell power was
14.0% of full load (bound 15%), and the layout held 69,267 cells without
taps and fill against a planned size of about 50,000. The aims were idle at
most 10% of full load, full-load power 5% lower and 10% fewer routed cells,
at the frozen outline and with every margin kept. Each trial below is a
layout built to global route or to GDS from a netlist of the commit it
names, in a folder of its own, with four threads. Cells are counted at
global route without taps and SRAMs (``scripts/cell_kinds.py``); setup is
the flow's own estimate at global route, not sign-off's. Power is the
sign-off power check on the three workloads, standard cells only.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells at synthesis
     - Cells at global route
     - Setup at global route (ps)
     - Full / partial / idle (mW)
   * - baseline
     - release 1.0 (commit d9e9113's RTL and flow)
     - 60,162
     - 69,267
     - +6.2
     - 13.074 / 5.500 / 1.827
   * - kp0
     - placer's own repair passes off (``GPL_KEEP_OVERFLOW = 0``)
     - 60,162
     - 68,070
     - +18.6
     - not run
   * - gate1
     - five branch gates, one per group of units, enabled by phase
     - 60,542
     - 69,767
     - +16.3
     - not run
   * - gate2
     - one core branch gate, off in COPY and IDLE, with kp0's setting
     - 60,927
     - 69,155
     - +19.0
     - 13.495 / 4.793 / 0.584
   * - gate3
     - gate2 with ``hclk`` delayed 20 ps behind ``clk`` at FF
     - 60,927
     - 69,172
     - +21.2
     - not run
   * - gate4
     - one gate, on in COPY and four cycles into IDLE, every clock gate
       at drive 4
     - 61,138
     - 68,966
     - +15.9
     - 13.243 / 4.668 / 0.530

What each trial showed:

- kp0. Timing-driven global placement repaired the design at overflow 0.30,
  while the cells were still spread out, and added 428.6 um2 (3.9%) of
  buffers and inverters to wires that the final placement made short.
  Without those passes the repair after placement did the work on real
  distances. It saved 1,197 cells and gained 12 ps of setup at global route.
  The flow keeps this setting.
- gate1. Five gates split the tree near its root, so a path between units
  of two groups lost its shared clock path (DR-26), and the mean insertion
  rose from 354 to 431 ps at SS. The SRAM clock hookup found no early tap
  for one bank on the short branch trees and clocked it 133 ps after the
  registers' mean. One gate for all the core's units replaced them.
- gate2. Idle standard-cell power fell from 1.827 to 0.584 mW, and clock
  power in idle from 1.270 to 0.343 mW. The bank SRAMs' clocks stop too,
  which took the SRAM estimate in idle from 44.9 to 31.2 mW. Full-load power
  rose by 0.421 mW: the branch gate keeps a trunk of its own for the
  ungated units (0.247 mW in every workload, ``make clock-power``), the
  tree below the gate is as large as the whole tree was, and a full-load
  occasion holds the block for 100,456 of each 102,000 cycles (the plan's
  Power workloads), so the branch runs in 98.5% of them. The gating check then
  failed on pipeline flags of the banks that follow the configuration copy
  after the branch had stopped (DR-27), so the branch now runs through COPY
  and four cycles into IDLE.
- gate3. Of the 1,655 hold cells of the baseline layout, 650 were on paths
  from ``hclk`` registers to ``clk`` registers, which share no clock cell
  and carry both trees' derates in scan shift. gate2's layout already had
  only 200 there, and delaying ``hclk`` by 20 ps left 185 and added 60 hold
  cells elsewhere. The delay was taken out again.
- gate4. Clock gates of drive 4 in place of drive 1 drive their registers
  with fewer buffers below them: clock power at full load fell from 2.471 to
  2.360 mW and idle standard-cell power from 0.584 to 0.530 mW. The design
  keeps them.

Trials that changed nothing or were not kept:

- Synthesis with ``-goal area`` gave 60,253 cells and with ``-power 1``
  63,001, against 60,162 (release 1.0 RTL). Synthesis with ``-tries 4`` gave
  60,450 against 60,543 on the release 1.1 RTL before the drive-4 gates.
  Each small change of the RTL moves the synthesized count by several
  hundred cells either way, which is as large as some of the gains above.
- ``repair_timing -recover_power 100`` on gate2's global-route database
  changed no cell.
- A phase assignment of the full adders: the kit's adder cell has only
  inverted outputs, and 3,406 inverters stand in trees that touch adders.
  Flipping 481 of the 4,531 adders (all inputs and outputs complemented, a
  rewrite that eqcheck proved equal to the RTL) removed 271 inverters net,
  and an exact solution of the same cost model reached about 280. In many
  places an adder reads one output of another directly and the other
  through an inverter, so no choice of phases removes both. It was not put
  into the flow for 0.4% of the cells.

Where the area goes. At synthesis the design holds 16,611 flops, 299 clock
gates and about 34,600 logic cells, and 8,847 inverters. Of these
inverters, 2,131 sit between a flop and logic, 633 between two flops and 328
between a flop and a port, because the kit's flops have only an inverted
output and synthesis keeps each register's polarity for the equivalence
checks; 1,567 more sit between full adders. Layout then adds the clock tree
(about 1,700 cells), hold cells (about 1,900, at the 10 ps margin that
closure used) and repair buffers (about 4,700). The aim of 62,340 routed
cells would leave layout under 1,900 cells above synthesis.
