place-01: first placement
=========================

The outline came from the synthesized netlist at 54% starting utilization:
a core of 246.51 x 154.17 um (38,004 um2, 1.599:1) inside a die of
250.83 x 158.49 um. The flow swapped every flop to a scan flop after the
floorplan, stitched 16 chains of 1,062 to 1,063 flops after global
placement, and repaired setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - starting utilization
     - 53.95%
   * - cells after placement
     - 70,747 (+10.0% over synthesis), plus 5,157 taps
   * - placed utilization
     - 58.6%
   * - worst setup slack, SS, func
     - +22.4 ps
   * - worst hold slack, FF, ideal clocks
     - -10.8 ps
   * - trial global route
     - 25.8% of tracks; 25 gcell edges one track over, all beside free tracks
   * - farthest cell from a tap
     - 12.5 um

The worst paths are set by logic depth, not wires. The worst lies inside the
angle unit (``u_angle.y`` to ``u_angle.x``, 36 cells across three CORDIC
iterations), then the quantizer's multiplier and the lanes' multiply
stages, all within +22 to +26 ps.

Module placement against the plan
---------------------------------

The timing-driven placer put the lanes and operand selects at the west edge
with the intake, the register file and eigen engine in the centre, and the
angle unit, quantizer and packer in the east. Guiding the units to the
plan's positions was tried on an earlier netlist and was worse on every
count, so only the AHB region in the north-east corner is kept:

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup slack
     - Wire length
     - Track use
   * - free (kept)
     - +31 ps
     - 0.85 mm
     - 25.8%
   * - guided to the plan
     - -40 ps
     - 1.02 mm
     - 31.7%

The soft blockages over the SRAM pin channels were not needed, because the
channel mouths were not congested.

Open after this run: the first static drop estimate of the grid read 4.1% on
VDD and 4.5% on VSS with an assumed 171 mW, against the 2% limit; it is to be
rechecked with the workload's power from sign-off.
