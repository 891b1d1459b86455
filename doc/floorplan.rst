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

The floorplan script computed the outline from the synthesized netlist in
run place-01: 10,672.2 um2 of standard cells and 9,831.4 um2 of macros at
53.95% give the core below. The outline was frozen at the end of the first
full pass (route-01) and is set in the flow's configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 250.830
     - 158.490
     - 39,754
   * - core
     - 246.510
     - 154.170
     - 38,004

The die is the core plus a 2.16 um margin on every side. Placement, the
clock tree and repair take the utilization to 61.8% (route-01).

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
the most slack, because every read is registered before it enters an operand
select. The six bank outputs share one read register after their select,
which saves 768 flops on a path that keeps its slack. M5 to M7 cross over
the macros, so only the M4 pin escape needs the channel.

Each pin channel is 18.36 um wide: 534 SRAM nets at about half the M3, M5
and M7 tracks, with rows still wider than 14 um inside the 2 um halos so
that they get taps. Banks that stand back to back abut, and the row is
centred on the north edge with the macros snapped so that their M4 pins fall
on tracks. The soft blockages over the channels that the plan held in reserve
were not needed, because placement left the channel mouths uncongested.

Logic
-----

The plan put the lanes and operand selects in the centre under the channel
mouths. The timing-driven placer instead put them at the west edge with the
intake, the register file, beam selection and eigen engine in the centre and
the angle unit, quantizer and packer in the east. Guiding the units to the
plan's positions cost 71 ps of slack and 20% more wire (place-01), so only
the AHB slave and its crossings are held in a 17.3 x 17.3 um region in the
north-east corner, beside the grid table and the AHB pins.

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
straps above them. The block's supply pins are its M9 straps, 23 for each
rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M5
     - 0.12
     - 2.7
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8, M9
     - 1.6
     - 10.8

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, which the deck's spacing rules need. The static drop limit
is 2% per rail with 4 mW for each SRAM; the full-load workload gives 0.27% on
VDD and 0.26% on VSS with every M9 strap held at the supply (signoff-01).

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
register) and the input setup paths pay for it. The flow holds the SRAM clock
pins off the tree builder and then hangs each on the register tree through
its own buffer, at the tap that arrives 45 ps before the registers' mean at
FF. At sign-off ``clk`` has 340 ps of insertion at SS, 56.7 ps of skew and a
clock-pin slew of 31.6 ps at TT, and no hold buffer sits on an SRAM input
(route-01).

Scan
----

Full scan in 16 balanced chains, stitched by location after the first global
placement, with lockup latches where a chain changes clock and no chain
ending on a synchronizer's first stage. Clock gates take ``scan_en`` as their
test enable. In shift mode both clock ports run at 100 MHz in phase from one
tester clock.
