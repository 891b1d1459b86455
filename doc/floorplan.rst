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

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree
   * - ``clk``
     - 1.176 ns
     - from the south pin over the whole core to 292 clock gates and the
       ungated registers; the SRAM clock pins hang on the register tree
       and are clocked early by a planned amount
   * - ``hclk``
     - 2.5 ns
     - a small tree in the north-east corner, delayed to the insertion of
       ``clk``

The figures below are from the clock report of the final database with
extracted parasitics (``make final``, run scan-01). Times are means over the
rising-edge registers unless a range is given.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Spread (ps)
     - At the gate inputs (ps)
     - At the gate outputs (ps)
   * - ``clk``
     - SS
     - 317.5 to 380.0, mean 347.7
     - 62.5
     - 225.5
     - 252.9
   * - ``clk``
     - FF
     - 168.1 to 201.1, mean 183.4
     - 33.0
     - 121.9
     - 135.0
   * - ``hclk``
     - SS
     - 281.3 to 299.9, mean 285.9
     - 18.6
     - 195.5
     - 234.5
   * - ``hclk``
     - FF
     - 156.5 to 164.8, mean 159.5
     - 8.3
     - 114.6
     - 132.4

Levels
~~~~~~

Every clock gate sits in its registers, 3.3 um from their centre on average
and 26.7 um at most. The registers of one gate are not together, though.
Placement puts each register where its data paths want it, so the 55.7
registers of an average gate spread over 104 um of half perimeter (180 um
at most). That spread, not the count, sets the levels below a gate: the tree
builder gives most gates two levels of buffers, and a third where the
registers stand far apart. The levels above the gates carry the clock from the south pin to 292
gates and the ungated registers across the core. Below the gates lies about
a quarter of the insertion (95 ps at SS).

.. list-table::
   :header-rows: 1

   * - Buffer levels, ``clk`` and ``hclk``
     - Registers
   * - 4 above the gate, 2 below
     - 11,975
   * - 3 above the gate, 2 below
     - 2,299
   * - 5 above the gate, 1 below
     - 1,720
   * - 3 above the gate, 3 below
     - 634
   * - ungated, 7 or 8 levels
     - 295
   * - others
     - 82

We found no level that nothing needs. Other settings of the tree builder
(smaller and larger sink clusters, a tighter skew limit, wide wires on every
level, larger root and tree buffers, a looser slew target, a shorter buffer
distance, copies of the clock gates) came within 3 ps of the same insertion
or added up to 52 ps, at placement estimates on a placement of the same
netlist that was not kept as a run. The flow keeps its settings. Less
insertion would need gate copies placed with their register clusters, which
the tree builder did not make.

``hclk`` alone would need two levels for its 311 registers. In scan shift
both clocks come from one tester clock and the paths between them have hold
checks, so the tree builder delays ``hclk`` toward the insertion of
``clk``. It ends 24 ps early at FF, and the repair after global routing pays
for that with delay on the crossings from ``hclk`` to ``clk``.

SRAM clocks
~~~~~~~~~~~

The SRAM inputs need 55 ps of hold at every corner, and there are 966 of
them. Clocking the macros early lets the hold requirement be met without a
chain of hold buffers on each input; the read path (240 ps, then a capture
register) and the input setup paths pay for it. The flow holds the SRAM clock
pins off the tree builder and then hangs each on the register tree through
its own buffer, at the tap that arrives 45 ps before the registers' mean at
FF. The seven SRAM clock pins arrive 41.6 to 49.9 ps before the mean at FF
and 89.2 to 96.6 ps before it at SS, and no hold buffer sits on an SRAM
input. The largest clock-pin slew is 46.4 ps at SS, at a register
(scan-01).

Scan
----

Full scan in 16 balanced chains, stitched after the first global placement,
with lockup latches where a chain changes clock and no chain ending on a
synchronizer's first stage. Clock gates take ``scan_en`` as their test
enable. In shift mode both clock ports run at 100 MHz in phase from one
tester clock.

A shift hop has no logic, so its hold slack is the flop's clock-to-output
delay (about 38 ps at FF) less the hold time, the 8 ps uncertainty, the
skew between the two clock pins and the 5% derates on the part of the tree
that the two flops do not share. Flops under one leaf buffer share nearly
all of it. Flops under different gates share only levels above the gates,
and the skew and derates of the rest often take more than the 10 ps repair
margin leaves. The chains are therefore ordered by clock gate:

- The flops behind one gate form a group. An ungated flop is a group of its
  own.
- The groups follow their gates' places along a serpentine of 32 columns of
  equal flop count, north and south in turn, so that each chain of 1,062 or
  1,063 flops starts and ends near its pins on the south edge.
- Within a group the flops follow a short path, from the end of the previous
  group toward the next one. The tree builder clusters each gate's
  registers by place, so neighbours on that path mostly share a leaf
  buffer.
- A hop's wire loads the output of the flop that it leaves. A flop whose
  output starts a path with less than 100 ps of setup slack before the
  stitch is given a near successor, and if its hop is still over 5 um it
  goes in front of its nearest flop of the same clock.

After the tree 85% of the 16,989 hops share a leaf buffer and 97% share a
gate (scan-01). The hold repair after the tree may use the kit's delay cells
``HB1xp67`` to ``HB4xp67``, which give about twice the delay of a buffer of
the same area at FF. The platform bars them with the other fractional-drive
cells to ease congestion, and detailed routing of scan-01 ended with no
violations with 480 of them placed. The repair after global routing takes
the platform's list again and uses buffers.

.. list-table::
   :header-rows: 1

   * - Routed design, flow scenes
     - route-01
     - scan-01
   * - hold buffers
     - 9,697
     - 1,412
   * - on scan inputs
     - 9,290
     - 446
   * - on data inputs and logic
     - 407
     - 966
   * - cells, without fill, decap and tap cells
     - 82,029
     - 74,038
   * - mean hop at placement
     - 2.5 um
     - 4.8 um
   * - wire
     - 729,586 um
     - 765,833 um
   * - worst hold at FF, func and shift
     - +4.6 ps
     - +10.2 ps
   * - worst setup at SS, func
     - +19.0 ps
     - +19.1 ps
   * - standard-cell leakage at TT
     - 73.2 uW
     - 68.5 uW

The counts come from ``flow/report_hold.tcl`` and ``flow/report_leakage.tcl``
on ``5_route`` with extracted parasitics. Most hold buffers left in scan-01
sit on the inputs from the ports and on the crossings from ``hclk`` to
``clk`` in shift mode, which the repair after global routing fills with
chains of buffers.
