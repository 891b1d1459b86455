Floorplan and clocking
======================

Data enters on the west edge, is reduced into covariances in the banks along
the north edge and leaves as a report on the east edge. The floorplan follows
that flow.

Outline
-------

The core is a rectangle with a 1.6:1 aspect ratio, long side east-west, sized
for 54% starting utilization::

    utilization = (standard-cell area of the synthesized netlist + macro area) / core area

The floorplan script computes the outline from the synthesized netlist. The
outline is frozen at the end of the first full pass, and its figures are
recorded in the README with the run that computed them.

Macros
------

The seven ``fakeram_256x128`` macros (16.72 x 84 um, pins on one long edge
on M4, obstructions M1 to M4) stand in one row along the north edge, in pairs
that face each other across a shared pin channel: bank 0 (pins east) and
bank 1 (pins west), banks 2 and 3, banks 4 and 5, and the grid table at the
north-east end beside the AHB pins.

Each macro is flipped so that its clock, enable, write-enable and address
pins face south toward the logic: MX for pins west and R180 for pins east.
The read data then takes the far end of the pin edge, which is the path with
the most slack, because every read is registered next to the bank before it
enters an operand select. M5 to M7 cross over the macros, so only the M4 pin
escape needs the channel.

Logic
-----

- Intake and sample buffer on the west, beside the estimate pins.
- Lanes and operand selects in the centre, under the channel mouths.
- Register file and angle unit east of the lanes.
- Quantizer and packer at the east edge, beside the report pins.
- AHB slave and crossings in the north-east corner, beside the grid table.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``est_*``
   * - east
     - ``rpt_*``
   * - north
     - ``ahb_*``
   * - south
     - ``clk``, ``hclk`` (middle of the edge), ``rst_n``, ``hresetn``,
       ``scan_en``, ``scan_in``, ``scan_out``

Power grid
----------

Signals use M1 to M7. M8 and M9 carry the power grid, which reaches the M1
and M2 rails through via stacks. The SRAM supply pins (M4) are joined from
straps above them. The block's supply pins are its M9 straps. The static
drop limit is 2% per rail with 4 mW for each SRAM.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree
   * - ``clk``
     - 1.176 ns
     - from the south pin to the centre of the logic; the SRAM clock pins
       hang on the register tree and are clocked early by a planned amount
   * - ``hclk``
     - 2.5 ns
     - a small tree in the north-east corner

The SRAM inputs need 55 ps of hold at every corner, and there are 966 of
them. Clocking the macros early lets the hold requirement be met without a
chain of hold buffers on each input; the read path (240 ps, then a capture
register) and the input setup paths pay for it.

Scan
----

Full scan in 16 balanced chains, stitched by location after the first global
placement, with lockup latches where a chain changes clock and no chain
ending on a synchronizer's first stage. Clock gates take ``scan_en`` as their
test enable. In shift mode both clock ports run at 100 MHz in phase from one
tester clock.
