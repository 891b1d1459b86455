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

The floorplan script computed the outline from the three-lane synthesized
netlist in run lanes-01: 10,022.1 um2 of standard cells and 9,831.4 um2 of
macros give a core of 36,708 um2 at 54.08%. The script solves the die, not
the core, at 1.6:1 and rounds the core's height down to whole rows, so the
die is 1.6000:1 and the core 1.617:1. The outline was frozen from that run
and is set in the flow's configuration. Sign-off's frozen check holds the
outline and every pin to release 1.1's final layout, and finds no change in
release-08.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 247.968
     - 154.980
     - 38,430
   * - core
     - 243.648
     - 150.660
     - 36,708

The die is the core plus a 2.16 um margin on every side.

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
were not needed, because placement left the channel mouths uncongested
(place-01). In release-08 the global router's last congestion report, after
the repairs at global routing, lists overflows of one to three tracks at 21
places near the channel between banks 2 and 3: 19 along bank 2's pin edge in
the northern 18 um of the channel and in the die margin above it, and two
about 7 um south of the channel's mouth. Detailed routing ended with no
violations.

Logic
-----

The plan put the lanes and operand selects in the centre under the channel
mouths. The timing-driven placer places the units by their paths instead.
Guiding the units to the plan's positions cost 71 ps of slack and 20% more
wire (place-01), so only the AHB slave and its crossings are held in a
region in the north-east corner, beside the grid table and the AHB pins,
17.4 x 17.4 um.

In release-08 the placer put two lanes at the west edge beside the macro
row and the third below the row east of the centre, the register file along
the south edge west of the centre, the operand select and half of the intake
below the row west of the centre, the covariance banks' logic and the rest of
the intake in the channels, beam selection and the eigen engine east of the
centre, and the quantizer, angle unit and packer in the east. These are the
places of each unit's registers in the final database.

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

The pins are those of release 1.1's final layout, which the frozen check
holds in shape, edge and order.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry the power grid, which reaches the M1
and M2 rails through via stacks. The SRAM supply pins (M4) are joined from
straps above them. The block's supply pins are its M9 straps, 22 for VDD and
23 for VSS (release-08's LEF view).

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
is 2% per rail, with 4.0 mW for each SRAM at 850 MHz and 4.7 mW at 1 GHz.
With every M9 strap held at the supply, the full-load workload gives 0.29%
on VDD and 0.42% on VSS at 850 MHz, and 0.34% and 0.49% at 1 GHz (sign-off's
IR-drop check of release-08).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade
     - Period
     - Tree
   * - ``clk``
     - ``ouidah_csi``
     - 1.176 ns
     - from the south pin through the root buffer to the core branch gate,
       and through one more ``BUFx24`` to the ungated registers and gates of
       the intake, grid, fabric interface and sequencer; below the branch
       gate over the whole core to 263 clock gates; the SRAM clock pins hang
       on the register tree and are clocked early by a planned amount
   * - ``clk``
     - ``ouidah_csi_1ghz``
     - 1.000 ns
     - the same tree
   * - ``hclk``
     - both
     - 2.5 ns
     - a small tree in the north-east corner

One tree serves both grades. The flow builds it with the 1 GHz constraints,
and the 850 MHz grade uses the same layout. The tree starts at the ``clk``
pin in the middle of the south edge. In release-08 the tree builder placed
the root buffer, a ``BUFx24`` LVT, 56 um north and 15 um west of the pin, or
21 um south and 16 um west of the core's centre. The root buffer drives the
branch gate beside it and a second ``BUFx24`` (``clkbuf_1_0_0_clk``) near
the core's centre, which starts the ungated part. Below the branch gate a
third ``BUFx24`` drives the tree of the units' gates. Each gate stands among
its own registers, 10.4 um from their centre on average and 120.0 um at
most. The places are those of the final database of release-08, and the
distances come from its clock report. Every buffer that the tree builder
puts in is LVT, from ``BUFx8`` to ``BUFx24``. The 299 clock gates
(``ICGx4``) and the seven SRAM clock buffers that the flow adds afterwards
are RVT, but for the 23 gates whose enables come from input ports in the
same cycle, which take the SLVT twin after placement
(``flow/place_repair.tcl``).

Of the 1,359 clock buffers of release-08, 83 drive a single load: 61 of the
1,314 on ``clk`` and 22 of the 45 on ``hclk`` (counted on the final netlist:
the ``clkbuf_*`` instances and the loads on their output nets). These are
the delays with which the tree builder balances the nearer branches against
the farther ones.

The figures below are from the clock report of the final database with
extracted parasitics (``make final``, run release-08). They hold for both
grades, since the layout is the same. Times are means over the rising-edge
registers unless a range is given.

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
     - 315.6 to 353.7, mean 336.6
     - 38.1
     - 242.9
     - 276.2
   * - ``clk``
     - FF
     - 183.6 to 217.8, mean 198.3
     - 34.3
     - 143.6
     - 160.9
   * - ``hclk``
     - SS
     - 210.6 to 221.0, mean 214.4
     - 10.4
     - 153.4
     - 185.9
   * - ``hclk``
     - FF
     - 129.1 to 138.6, mean 133.3
     - 9.5
     - 98.7
     - 115.4

Sign-off's clocks check of the same layout gives a mean ``clk`` arrival of
337.4 ps at SS, with 38.8 ps of skew, and 199.3 ps at FF, and a mean
``hclk`` arrival of 214.8 ps at SS and 133.9 ps at FF.

The tree misses its aims: a mean insertion of at most 270 ps at SS
(release-08 has 336.6 ps), fewer than nine cells from the port to any
register, and no single-load buffer that the plan does not ask for. A
planned trunk from the core's centre was trialled on release-06's placement
(recovery-02, Clock tree). It took 20 to 40 ps off the insertion, which
would not reach 270 ps either, and cost skew and buffers, so it was not
taken and the aims stay open.

``make clock-plan`` counts these aims on the final netlist and fails on a
layout that breaks them: the root buffer alone above the branch gate and
above the ungated branch (``clkbuf_1_0_0_clk``), at most eight cells from
the ``clk`` port to any register, and no clock buffer that drives one load
unless the plan asks for a delay there. Release-08's tree breaks it (the
check run on the netlist of the views). The root buffer alone stands above
the branch gate and above the ungated branch, as planned, but the 16,300
registers of ``clk`` sit 8 to 10 cells from the port (3,056 at 8, 13,083 at
9, 161 at 10), and 61 of the 1,314 buffers on ``clk`` drive one load.
Sixteen of those are ``BUFx24`` cells straight behind a unit gate, each
driving one buffer. ``make clock-plan-bad`` shows the check failing on small
netlists that break a plan and on a missing netlist.

The tree is built of LVT buffers, which make each level faster (speed-01,
see `Levels`_). On the placement of trial i3, which has release 1.3's
settings, trees of RVT buffers missed setup at global routing by 48 to
53 ps, against 4.0 ps with LVT buffers (recovery-02, Threshold of the clock
buffers).

Levels
~~~~~~

The registers of one gate are not together. Placement puts each register
where its data paths want it, so the 55.4 registers of an average gate
spread over 91.2 um of half perimeter (335.3 um at most). That spread, not
the count, sets the levels below a gate: the tree builder gives most gates
one or two levels of buffers, and more where the registers stand far
apart. The levels above the gates carry the clock from the south pin
through the root buffer, and for the units through the branch gate, to the
298 other gates and the ungated registers across the core. The report counts
levels from the nearest gate above a register. A gate above that one counts
as a level, so for the units' registers the levels above the gate include
the root buffer and the branch gate, and the branch gate is the gate itself
only for the registers behind no gate of their own. The figures and the
table are from the clock report of release-08.

.. list-table::
   :header-rows: 1

   * - Buffer levels, ``clk`` and ``hclk``
     - Registers
   * - 6 above the gate, 2 below
     - 10,392
   * - 7 above the gate, 1 below
     - 2,396
   * - 4 above the gate, 3 below
     - 1,536
   * - 6 above the gate, 1 below
     - 1,425
   * - behind the branch gate alone, 1 above and 6 or 7 below
     - 204
   * - ungated, 6 to 10 levels
     - 101
   * - others
     - 557

The deepest registers have 9 levels besides their own gate (24 with 9 above
it, 28 with 8 above and 1 below, 56 with 7 above and 2 below), or sit behind
10 levels with no gate (53).

The levels above the gates are not stable from run to run. Run scan-01,
whose chains differed from scan-02 in one flop's place, reached the gates of
88% of the registers in 3 or 4 levels, with 225 ps at SS at the gate inputs,
and had a mean insertion of 348 ps. In scan-02, 6,383 registers sit behind a
fifth or sixth level above their gate, and the insertion is 399 ps. The
extra level above the gates is one that nothing needs, since the gates and
registers stand in the same places, but we did not find a setting that
removes it. Other settings of the tree builder (smaller and larger sink
clusters, tighter and looser skew limits, wide wires on every level, larger
root and tree buffers, a looser slew target, a shorter buffer distance,
copies of the clock gates) came within 3 ps of the same insertion or added
up to 52 ps, at placement estimates on placements of the same netlist that
were not kept as runs. Those trials used RVT buffers. The LVT buffers of the
present tree took 45 to 80 ps off the insertion on the same placement
(speed-01) by making each level faster, and the number of levels still
varies with the layout. In release-08, 14,493 registers sit behind 6 to 9
levels above their gate, the root buffer and the branch gate included, 1,677
behind 4 and 136 behind 3. Fixing the
number of levels above the gates would need the flow to build that part of
the tree itself.

``hclk`` alone needs few levels for its 311 registers, and it arrives
earlier than ``clk``, by 65.0 ps at FF (133.3 against 198.3 ps). In scan
shift both clocks come from one tester clock. Up to release 1.1 the shift
constraints checked hold between the two clocks at every flop's data pin,
and the repair after global routing paid for the early ``hclk`` with hold
buffers on the paths from ``hclk`` to ``clk`` registers (650 of 1,655 in
release 1.0). In shift a scan flop takes its scan input and never stores its
data pin, so the shift constraints now leave hold between the clocks at a
scan flop's data pin unchecked (the proof stands in the shift constraints).
The global-route database of release-05, timed again with these constraints,
has 304 of its 1,436 hold buffers on endpoints that no mode times.
The global-route database of release-08 holds 421 hold buffers, and none
of them is needed by shift mode alone: at every one, the worst hold slack in
shift is within 1 ps of that in the functional mode (``flow/report_hold.tcl``
on that database with global-routing estimates).

Branch gate
~~~~~~~~~~~

The block sits clocked but idle between CSI-RS occasions for most of a
connection. Release 1.0 gated 98.2% of the registers at their own gates, but
the tree above those gates, and the gates' own clock pins, ran at 850 MHz in
every cycle, so 1.270 mW of the 1.827 mW idle standard-cell power was clock
(power-02). Release 1.1 puts one clock gate, ``u_core_branch_gate``, at the
top of the tree of the core's units: the covariance banks with their six
SRAMs, the operand select, the three lanes, beam power and selection, the
register file, the eigen engine, the angle unit, the quantizer and the
report buffer.

The gate is enabled in every sequencer state but IDLE, for four cycles after
the sequencer enters IDLE, and while the core reset is asserted, because
every register behind it has a synchronous reset. After a reset and after
each report the sequencer takes the configuration copy (COPY) before it
waits in IDLE, so the branch runs for at least the copy's handshake and its
pipelines reach their rest values before it stops. It stays stopped from
then until the next occasion's first beat. In scan shift the test enable
(``scan_en``) holds it open, as it does the units' own gates. The intake,
the grid table, the fabric interface, the reset synchronizers and the
sequencer stay on ``clk``, because they answer the ports in any cycle. This
ungated part holds every register that changes between occasions: the
configuration copy and the table-in-use flag (sequencer), the framing flag
(intake) and the grid table.

The state enters INTAKE on the edge that takes the first beat, from the same
condition that the intake uses, and the branch runs from the next edge on.
Nothing behind the gate is written on the first beat's edge, and the lanes'
first operands are taken one edge later. The report buffer stays clocked
through REPORT until its last beat has been taken, since the sequencer leaves
REPORT only then.

The rule that makes the gate safe is that no register behind it may be due a
write while the branch is stopped: no unit gate behind it may be enabled,
and no register there without a gate of its own may have its data differ
from its value. The gating check (``make gating-check``) holds the design to
that rule in every bench run. It runs each run twice, once with the gate
working and once with it held open (the define ``OCSI_BRANCH_GATES_OPEN``),
and compares the block's outputs and the registers of the branch that have
no gate of their own (70 at three lanes, 72 at four, each list checked
against the synthesized netlist by ``make gating-check-registers``) after
every rising edge of either clock, from the end of the first core reset.
``make gating-check LANES=4`` runs it at four lanes. In the gated run it also
checks every unit gate behind the branch against the branch clock. Two kinds
of gate in the register file, the quantizer read gate and the three lane
read gates, stay enabled whenever the eigen engine is idle, and so between
occasions. Their registers are read only by the quantizer, in QUANTIZE, and
the branch runs in every cycle of that state and in the cycle before it, so
a load that the stopped branch skips is never read. The check leaves these
four gates out.

One gate for all the units keeps the paths between them on one branch, so
the gate adds no clock path that the two ends of such a path do not share.
The paths that cross from the ungated part into the branch (intake to
operand select, sequencer to the units) have the gate's delay on the
capture side only.

The enable path runs from the sequencer's state and idle registers and the
core reset, at the register insertion, to the gate. Behind the root buffer
alone, the gate's clock pin is about 66 ps from the port at SS (sign-off's
setup report at SS). The clock report's worst setup skew onto the gate
starts at 357.0 ps (``u_seq.state[2]``) and takes the gate's early arrival,
57.9 ps. Less the 8.2 ps of tree that both ends share, that is about 291 ps
of clock difference, and with 35 ps of uncertainty 325.9 ps. The rest of the
period is left for a clock-to-output delay and a few gates:

.. list-table::
   :header-rows: 1

   * - Grade
     - Period
     - Left for the enable path
     - Setup slack at the gate, SS, sign-off
   * - ``ouidah_csi``
     - 1,176 ps
     - 850.1 ps
     - +327.2 ps
   * - ``ouidah_csi_1ghz``
     - 1,000 ps
     - 674.1 ps
     - +151.2 ps

The skew is from the clock report of release-08's final database, and the
slacks are from sign-off's timing of release-08 at each grade (functional
mode, SS). The worst enable path starts at the state register
(``u_seq.state[0]``).

SRAM clocks
~~~~~~~~~~~

The SRAM inputs need 55 ps of hold at every corner, the view's 50 ps with
the 10% derate that the constraints put on the macro's checks, and there are
966 of them. Clocking the macros early lets the hold requirement be met
without a chain of hold buffers on each input; the read path (240 ps, then a
capture register) and the input setup paths pay for it. The flow holds the
SRAM clock pins off the tree builder and then hangs each on the register tree
through its own buffer, at the tap that comes nearest to arriving 45 ps
before the registers' mean at FF, with the wire to a far tap counted against
it. The bank SRAMs hang on the tree below the branch gate, so their clocks
stop with it, and the grid SRAM on the ungated part. In release-08 the seven
SRAM clock pins arrive 34.2 to 43.2 ps before the registers' mean at FF and
43.6 to 66.5 ps before it at SS (clock report). Sign-off's timing of
release-08 leaves the SRAM inputs at least 18.1 ps of hold at FF
(``wd_in[13]`` of the grid SRAM), and 333.5 ps of setup at SS at 850 MHz and
157.5 ps at 1 GHz. The largest clock-pin slew is 46.5 ps at SS, at the clock
pin of bank 1's SRAM (clock report), and 33.6 ps at TT in sign-off's clocks
check, whose limit is 60 ps.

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
  equal flop count, north and south in turn, so that each chain of 1,038 or
  1,039 flops starts and ends near its pins on the south edge.
- Within a group the flops follow a short path, from the end of the previous
  group toward the next one. The tree builder clusters each gate's
  registers by place, so neighbours on that path mostly share a leaf
  buffer.
- A hop's wire loads the output of the flop that it leaves. A flop whose
  output starts a path with less than 100 ps of setup slack before the
  stitch is given a near successor, and if its hop is still over 5 um it
  goes in front of its nearest flop of the same clock group. Moved next to
  a flop of another gate, as before release 1.3, it left a hop across two
  branches of the tree on both sides. Keeping it in its group took the
  hops between groups from 759 to 400 on release-06's placement (hold-01,
  trial s1). Release-08's stitch leaves 401 of its 16,595 hops between
  groups.

In release-08's final netlist 89% of the 16,595 hops share a leaf buffer
and 98% share a clock gate (counted along the stitch's chain order). Where
a chain's part of a domain would hold only first stages of synchronizers,
one of them swaps places with the nearest flop of that domain in another
chain, so that a lockup latch never takes its data from a first stage.

The hold repair after the tree may use the kit's delay cells ``HB1xp67`` to
``HB4xp67``, which give about twice the delay of a buffer of the same area
at FF. The platform bars them with the other fractional-drive cells to ease
congestion, and detailed routing of release-08 ended with no violations
with 368 of them placed. The repair after global routing runs in
``flow/port_repair.tcl`` in place of the flow's own: setup first, then hold
only at ends under 12 ps at FF with the delay cells allowed, since the
flow's repair kept padding ends that already met the margin (hold-01).
Scan inputs keep 40 ps of hold at global routing. At sign-off, in shift at
FF, the 11 scan inputs that the port padding delayed keep 26.1 to 49.5 ps
of hold and the other five 13.6 to 72.3 ps (release-08). The least is
``scan_in[9]``, which the padding left alone because it met the 40 ps at
global routing.

Release-08's routed layout has 498 hold cells, counted by name on its final
netlist as ``scripts/cell_kinds.py`` counts them: 421 hold buffers
(``hold<n>``) from the repairs at placement (16), after the tree (327) and
after global routing (78), and 77 delay cells (``port_hold<n>``) that
``flow/port_repair.tcl`` puts on input ports. The global-route database
holds the same 498.

The order by clock gate was chosen on the four-lane design, against
route-01's order by strip and serpentine (scan-02):

.. list-table::
   :header-rows: 1

   * - Routed design
     - route-01
     - scan-02
   * - hold buffers
     - 9,697
     - 2,339
   * - on scan inputs
     - 9,290
     - 444
   * - on data inputs, ports and logic
     - 407
     - 1,895
   * - cells, without fill, decap and tap cells
     - 82,029
     - 75,186
   * - mean hop at placement
     - 2.5 um
     - 4.8 um
   * - wire
     - 729,586 um
     - 769,724 um
   * - worst hold at FF, func and shift, sign-off
     - +4.7 ps
     - +9.9 ps
   * - worst setup at SS, func, sign-off
     - +28.0 ps
     - +23.4 ps
   * - standard-cell leakage at TT
     - 73.2 uW
     - 67.0 uW

The counts come from ``flow/report_hold.tcl`` and
``flow/report_leakage.tcl`` on ``5_route`` with extracted parasitics, and
the slacks from the sign-off slack check. The hold buffers on scan inputs
fall by a factor of 17 to 21 in every run below. Those on the other
endpoints follow the clock tree, which changes from run to run (see
`Levels`_): they sit on the inputs from the ports, whose registers the tree
clocks later than the mean, and on the crossings from ``hclk`` to ``clk`` in
shift mode, and the repair after global routing of these runs filled them
with chains of buffers. Two more placements, at a placement density of 0.553
and 0.547 in place of 0.55, were taken to global routing with each order and
counted the same way (not kept as runs):

.. list-table::
   :header-rows: 1

   * - Density
     - Order
     - Hold buffers
     - On scan inputs
     - Others
     - Cells
   * - 0.55
     - route-01
     - 9,697
     - 9,290
     - 407
     - 82,029
   * - 0.55
     - scan-02
     - 2,339
     - 444
     - 1,895
     - 75,186
   * - 0.553
     - route-01
     - 8,832
     - 8,385
     - 447
     - 81,158
   * - 0.553
     - by gate
     - 1,117
     - 495
     - 622
     - 74,053
   * - 0.547
     - route-01
     - 9,072
     - 8,709
     - 363
     - 81,616
   * - 0.547
     - by gate
     - 1,336
     - 468
     - 868
     - 73,859
