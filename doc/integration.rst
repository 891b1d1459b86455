Integration notes
=================

Ouidah-CSI is delivered as one hard macro, ``ouidah_csi``, 247.968 x 154.980
um, in two speed grades on one layout: ``ouidah_csi`` with ``clk`` at
850 MHz and ``ouidah_csi_1ghz`` with ``clk`` at 1 GHz (see the Speed grades
section of :doc:`plan`). ``make views`` writes its views into
``build/views/`` from the final database, and ``make views-readback`` reads
them back as the chip does, with the 850 MHz constraints
(``make views-readback-1ghz`` with the 1 GHz ones). The figures below come
from run release-08, built from the design files of commit 3531a22 with an
empty build folder: its views, their read-back at both grades, its sign-off
runs at both grades and its power runs at both grades. Its release runs
(``signoff run signoff/NAME.toml --release``) give SIGNOFF PASS at both
grades. Where a figure differs between the grades, both are given. A
figure of an earlier run names its run and stands only where it explains a
decision. Comparisons with earlier layouts are in the run records.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``ouidah_csi.gds``
     - the block with its standard cells merged, and the SRAMs as empty
       cells (see `SRAM`_)
   * - abstract
     - ``ouidah_csi.lef``
     - outline, signal pins, M8 and M9 supply pins, obstructions
   * - timing models
     - ``ouidah_csi_ss.lib``, ``ouidah_csi_ff.lib``
     - functional mode at SS (0.63 V, 100 C) and FF, for both grades: they
       hold the block's arcs and checks, and the chip's constraints set the
       period
   * - netlist
     - ``ouidah_csi.v``
     - the final netlist, without tap and fill cells
   * - parasitics
     - ``ouidah_csi_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the sign-off extraction, one file for each sign-off corner
   * - constraints
     - ``ouidah_csi.sdc``, ``ouidah_csi_1ghz.sdc``, ``ouidah_csi_shift.sdc``
     - functional mode at 850 MHz, functional mode at 1 GHz, and scan shift,
       for the netlist

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the die edge. The counts
below are those that the read-back of release-08 found in the abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 112
     - ``est_*``, spread over the whole edge
   * - east
     - M4
     - 68
     - ``rpt_*``, below the SRAM row
   * - north
     - M5
     - 94
     - ``ahb_*``, east of the SRAM row
   * - south
     - M5
     - 37
     - ``clk`` and ``hclk`` at the middle, ``rst_n``, ``hresetn``,
       ``scan_en``, and one ``scan_in`` and ``scan_out`` pair at the foot of
       each chain's strip

Supply
------

The block's grid ends in straps of 1.6 um at a 10.8 um pitch, and the
abstract gives both layers as supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VDD straps
     - VSS straps
   * - M9
     - vertical
     - 22
     - 23
   * - M8
     - horizontal
     - 14
     - 14

The static drop inside the block at the full-load workload, with every M9
strap held at the supply, comes from the sign-off IR check of each grade
(release-08). At both grades VDD is worst at a clock buffer
(``clkbuf_leaf_1_clk``) in the channel between the SRAMs of banks 2 and 3,
and VSS at another (``clkbuf_2_0__f__017531_``) in the channel between the
SRAMs of banks 0 and 1.
The specification allows 2% per rail, so the chip's own drop up to the
straps must stay within the last column.

.. list-table::
   :header-rows: 1

   * - Grade
     - Rail
     - Drop in the block
     - Chip's share, at most
   * - 850 MHz
     - VDD
     - 0.287% (2.01 mV)
     - 1.71%
   * - 850 MHz
     - VSS
     - 0.419% (2.93 mV)
     - 1.58%
   * - 1 GHz
     - VDD
     - 0.337% (2.36 mV)
     - 1.66%
   * - 1 GHz
     - VSS
     - 0.493% (3.45 mV)
     - 1.50%

A chip that runs the block at 1 GHz must keep to the 1 GHz rows. A chip
grid that reaches only some of the straps raises the block's share, which
must then be analysed again.

Clocks and resets
-----------------

- ``clk`` (850 MHz in ``ouidah_csi``, 1 GHz in ``ouidah_csi_1ghz``) and
  ``hclk`` (400 MHz in both) are independent. The block makes no assumption
  about their phase.
- ``rst_n`` and ``hresetn`` may be asserted asynchronously and must both be
  asserted at power-up. Each must stay low for at least 8 cycles of ``clk``
  and 8 cycles of ``hclk`` (20 ns). What each does to the other domain is
  in the Resets section of :doc:`interface`.
- In scan shift ``clk`` and ``hclk`` must be driven in phase from one tester
  clock at up to 100 MHz, with ``scan_en`` high and both resets high.

The block is signed off in two modes, functional and scan shift. Capture
timing is not signed off here. In shift every flop takes its scan input, so
the shift constraints do not check hold between the two clocks at a scan
flop's data pin. A capture cycle takes the data pins instead. If one tester
clock pulsed ``clk`` and ``hclk`` together in a capture cycle, the paths
from ``hclk`` registers to ``clk`` registers, and back, would have no hold
check in any mode, since functional mode treats the clocks as asynchronous.
The test program must therefore pulse only one of the two clocks in each
capture cycle, or mask the captures of the registers that these crossings
reach.

The insertion delay and skew at sign-off, with a ``BUFx4`` driving each
clock pin (release-08), are the same at both grades:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``clk``
     - 337.4 ps
     - 199.3 ps
   * - ``hclk``
     - 214.8 ps
     - 133.9 ps

The registers on port paths lie within 18.2 ps of their clock's mean
arrival at SS, and the skew over all registers of ``clk`` is 38.8 ps
(release-08). The timing models of release-08, which serve both grades,
give the insertion range over the sinks, without derates, for an ideal edge
at the pin: 236 to 353 ps at SS and 142 to 226 ps at FF for ``clk``, 190 to
235 ps and 119 to 143 ps for ``hclk``. The range is that of the registers'
and the SRAMs' clock pins. We timed the views' netlist with the SS
parasitics, an ideal edge at each clock port and no derates, and the
timer's clock latency report gives the same SS bounds on both edges of both
clocks to within 0.11 ps, with the clock pin of bank 0's SRAM at the low
end of the ``clk`` range. The ``clk`` range is wide because it holds clock
pins that are clocked ahead of the registers by design, the SRAM clock pins
among them (34.2 to 43.2 ps ahead of the registers' mean at FF in the final
clock report of release-08), and because the falling edge reaches the sinks
14 to 23 ps after the rising one. Most clock gates come before the range.
In the same timing, 24 of the 291 clock gates on ``clk`` have their clock
pin inside the ``clk`` range and the other 267 come before it (taking the
mean of each pin's early and late arrival), and all 8 gates on ``hclk`` come
before the ``hclk`` range. A chip that balances its tree against the block
should aim at the mean arrival, not at either end of the range.

Near its root the tree of ``clk`` passes through the core branch gate
(see the Branch gate section of :doc:`floorplan`), which stops the clock of
the core's units between CSI-RS occasions. Its clock pin is 57.9 ps from
the port at SS in the clock report of release-08, behind the root buffer
alone, well before the range of the models above. So is the AHB commit gate
on ``hclk`` (``u_ahb.u_commit_gate``, 106.0 ps from the port at SS in the
same report). The six bank SRAMs hang on the tree below the branch gate, so
their clocks stop with it between occasions, and the grid SRAM stays on the
ungated part. The SRAMs' power in the idle workload is therefore 31.2 mW at
850 MHz and 36.5 mW at 1 GHz (release-08 power runs), below the full-load
figures in `SRAM`_.

Keep-outs and routing above the block
-------------------------------------

- The abstract blocks M1 to M7 over the whole block except a 2 um band along
  the edge, where it shows the real shapes: the pins and the ends of a few
  wires.
- Over the block the chip may route only on M8 and M9, between the block's
  straps and at the LEF's spacing from them.
- The outer 2.16 um of the outline hold no cells, only the pins, the wires
  that reach them and a few others, and the abstract shows them as they are.

Port timing
-----------

The delivered constraints give every port a share of its clock's period
outside the block, counted from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ``est_*``
     - 470 ps of the core period (1.176 or 1.000 ns)
   * - ``rpt_*``
     - 530 ps of the core period
   * - ``ahb_*``
     - 1.25 ns of the 2.5 ns fabric period
   * - ``scan_in``, ``scan_out``
     - 40% of the core period, 470.4 ps at 850 MHz and 400 ps at 1 GHz

In scan shift every port has 4 ns of the 10 ns tester period. A path between
the clocks, or from ``rst_n`` or ``hresetn``, is bounded instead of timed to
an edge. At 850 MHz the bound is one period of the capturing clock (1.176 ns
into ``clk``, 2.5 ns into ``hclk`` and from ``hresetn``), and at 1 GHz it is
1.000 ns in both directions. The estimate stream's neighbour is the channel
estimator, placed against the west edge. The report stream crosses the modem
to the encoder, and its budget assumes a registered input at the encoder.

The SDC files are written from the routed database and source nothing. Each
counts its budgets from one register clock pin per clock, the one whose
arrival is nearest the registers' mean at both SS and FF. On release-08 these
are ``u_beam_sel.g_coef_lane[3].g_coef_word[0].word_data[59]$_DFF_P_/CLK``
for ``clk`` (0.13 ps from the mean at SS, 0.07 ps at FF) and
``u_rst_sync_fabric.stage_2$_DFF_P_/CLK`` for ``hclk`` (0.90 ps and
0.26 ps), in the SDC of both grades and of shift mode. On release-07 they
were ``u_angle.direction[9]$_DFFE_PP_/CLK`` and
``u_ahb.u_core_reset_sync.stage_1$_DFF_P_/CLK``. The pins change with every
new layout, so the SDC must always come from the same ``make views`` as the
netlist.

Timing models
-------------

Each model was written from one corner's cells and SPEF, from the functional
constraints without the driving cell. The chip adds its own drivers.

- Derates. The model writer folds the block's 5% derate (1.05 late, 0.95
  early) into the setup, hold, pulse-width and period checks, but not into
  the clock-to-output and clock-tree arcs. Written with every derate at 1.0
  in views-01, the SS model had the same clock-to-output tables. The chip
  must therefore apply 1.05 late and 0.95 early to the block's cell arcs, as
  a design-wide ``set_timing_derate -cell_delay`` does.
- Output margins. The chip's timer loads the driver of each clock pin with
  the pin's capacitance as one lumped load, while in the flat netlist the
  resistance of the clock net hides part of that load from the driver. The
  driver's delay can read longer at the chip, and the clocked outputs of the
  model then arrive that much later than in the netlist on both edges. This
  is safe for setup and unsafe for hold. In release-08, before the margins
  below, the worst early arrival was 1.81 ps later than in the netlist in
  the SS model (``rpt_data[36]``) and 1.90 ps later in the FF model
  (``rpt_data[61]``), taken without the derates. The derates are not the
  cause, because the model and the netlist both scale by exactly 0.95
  early. No output arrived earlier on its late edge than in the netlist,
  which would be unsafe for setup: the least late margin of the written
  models is +0.30 ps at SS and +0.20 ps at FF. The size of these
  differences changes from layout to layout: in release-07 the early excess
  was 0.26 ps at SS and 0.14 ps at FF. We have not traced what sets it.
- ``make views`` therefore reads each written model back against the flat
  netlist under the delivered SDC, with the derates, and moves the early
  output arcs of the delivered model earlier by the worst excess found at
  that corner, taken without the derates and rounded up to the next 0.1 ps.
  The late output arcs are moved later in the same way when any output
  arrives earlier in the model than in the netlist. The amounts of each
  corner stand in the library's ``comment`` attribute. In release-08 the
  early arcs moved 1.9 ps at SS and 2.0 ps at FF, and the late arcs did not
  move. With the derates applied as above, every output of both models
  arrives no later on its early edge and no earlier on its late edge than in
  the flat netlist, and ``make views-readback`` fails on any output where
  this does not hold. In the read-back of release-08 the least margins are
  0.09 ps early and 0.30 ps late at SS, and 0.09 ps and 0.20 ps at FF, the
  same under the constraints of both grades.
- One amount covers all outputs of a corner, so most outputs carry more hold
  margin than they need.
- The margins were measured with a ``BUFx4`` driving each clock pin, as the
  delivered SDC sets. A weaker driver on ``clk`` or ``hclk`` sees a larger
  difference and needs more hold margin on the outputs. We have not measured
  how much.
- The read-back compares output arrivals only. The setup and hold checks on
  the input pins and the clock-tree arcs are not compared with the netlist,
  although the same lumped loads act on them. A late clock at the pin is
  optimistic for setup on the inputs, and a late data pin is optimistic for
  hold.
- Without the derates the outputs of the delivered models read up to
  32.3 ps early for setup and 29.3 ps late for hold at SS, and 16.8 ps and
  16.9 ps at FF (release-08, with the output margins, at both grades). A
  chip that leaves macros out of its derates must add these margins.
- The models come from the place-and-route tool's timer, not from
  sign-off's. In views-01 that timer read ``ahb_hrdata[0]`` 7.9 ps later than
  sign-off at SS. In release-08 the flat netlist under the delivered SDC
  reads setup at SS 0.32 ps below sign-off's figure and hold at FF 0.04 ps
  above it, at both grades (table below). The models inherit those
  differences.
- Path exceptions with ``-to`` or ``-through`` are left out of the models, so
  a port check can be tighter than the block's constraints. Every port is
  checked against its own clock, except a scan input whose chain starts
  among the ``hclk`` registers (``scan_in[8]``, ``scan_in[13]`` and
  ``scan_in[15]`` in release-08). Its arcs are against ``hclk``, where the
  block's constraints bound it only by the crossing bound into ``hclk``:
  2.5 ns at 850 MHz and 1.000 ns at 1 GHz. At 1 GHz this is the tightest
  of the bounded paths, with +126.5 ps at SS from ``scan_in[8]`` in the
  sign-off of release-08 (+129.63 ps in its read-back). The input delay
  counts from the reference register's clock arrival, which the read-back
  puts at 369.9 ps at SS, so a later clock at the registers leaves this
  path less of the bound.
- Ports without arcs: the eight ``ahb_hrdata`` bits that read 0 (one tie
  cell, joined to the other seven bits by ``assign`` statements in the
  netlist), the inputs that the slave does not read (``ahb_haddr[1:0]``,
  ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot``) and ``scan_en``, which
  functional mode holds at 0.
- The models cover functional mode only. Scan-shift timing at the chip uses
  the netlist with ``ouidah_csi_shift.sdc``.

The worst slacks of the flat netlist under the delivered SDC in the
read-back of release-08, against the sign-off of release-08 at each grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - Check
     - Read-back
     - Sign-off
   * - 850 MHz
     - functional setup at SS
     - +199.44 ps
     - +199.76 ps
   * - 850 MHz
     - functional hold at FF
     - +6.16 ps
     - +6.12 ps
   * - 1 GHz
     - functional setup at SS
     - +23.44 ps
     - +23.76 ps
   * - 1 GHz
     - functional hold at FF
     - +6.16 ps
     - +6.12 ps
   * - both
     - shift setup at SS, hold at FF
     - +4758.95 ps, +6.16 ps
     - +4759.02 ps, +6.12 ps

SRAM
----

The kit gives the SRAM ``fakeram_256x128`` a LEF abstract and a typical
Liberty view only. The following figures rest on that and are estimates:

- Every SRAM delay and check at SS and FF is the typical view with a 10%
  derate. The constraints of both grades and of shift mode, and the
  delivered SDCs written from them, scale the clock-to-output arcs by 0.90
  early and 1.10 late (``-cell_delay``) and the setup and hold times at the
  input pins by 1.10 (``-cell_check``), so the view's 218 ps clock-to-output
  counts as 240 ps late and its 50 ps setup and hold as 55 ps. A chip that
  times the netlist under its own constraints must carry both derates on
  ``fakeram_256x128``. The slack of the paths into and out of the SRAMs
  rests on them. In release-08 the 966 SRAM input pins keep at least
  18.1 ps of hold at FF in both modes (``wd_in[13]`` of the grid SRAM,
  23.1 ps without the check derate), and 333.5 ps of setup at SS at 850 MHz
  and 157.5 ps at 1 GHz.
- The SRAMs' power at full load is 44.8 mW at 850 MHz, which includes the
  4 mW that the specification adds for each SRAM, and 52.5 mW at 1 GHz,
  which counts 4.7 mW for each (release-08 power runs).
  The static drop above counts that power.
- The GDS holds each SRAM as an empty cell of the kit's name, placed as in
  the DEF. The SRAM's own layout must replace it at the chip's merge.
