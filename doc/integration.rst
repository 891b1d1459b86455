Integration notes
=================

Ouidah-CSI is delivered as one hard macro, ``ouidah_csi``, 250.830 x 158.490
um. ``make views`` writes its views into ``build/views/`` from the final
database, and ``make views-readback`` reads them back as the chip does. The
figures below come from the release-01 database (commit f1db6b4), its sign-off
run and the read-back run views-01.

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
     - functional mode at SS (0.63 V, 100 C) and FF
   * - netlist
     - ``ouidah_csi.v``
     - the final netlist, without tap and fill cells
   * - parasitics
     - ``ouidah_csi_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the sign-off extraction, one file for each sign-off corner
   * - constraints
     - ``ouidah_csi.sdc``, ``ouidah_csi_shift.sdc``
     - functional and scan-shift modes, for the netlist

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the die edge.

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
     - 23
     - 23
   * - M8
     - horizontal
     - 14
     - 15

The static drop inside the block is 0.27% on VDD and 0.26% on VSS at the
full-load workload (release-01), with every M9 strap held at the supply. The
specification allows 2% per rail, so the chip's own drop up to the straps
must stay within 1.73%. A chip grid that reaches only some of the straps
raises the block's share, which must then be analysed again.

Clocks and resets
-----------------

- ``clk`` (850 MHz) and ``hclk`` (400 MHz) are independent. The block makes
  no assumption about their phase.
- ``rst_n`` and ``hresetn`` may be asserted asynchronously and must both be
  asserted at power-up. Each must stay low for at least 8 cycles of ``clk``
  and 8 cycles of ``hclk`` (20 ns). What each does to the other domain is
  in the Resets section of :doc:`interface`.
- In scan shift ``clk`` and ``hclk`` must be driven in phase from one tester
  clock at up to 100 MHz, with ``scan_en`` high and both resets high.

The insertion delay and skew at sign-off, with a ``BUFx4`` driving each
clock pin (release-01):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``clk``
     - 340.1 ps
     - 181.5 ps
   * - ``hclk``
     - 332.2 ps
     - 183.3 ps

The registers on port paths lie within 25.9 ps of their clock's mean
arrival, and the skew over all registers of ``clk`` is 56.7 ps. The timing
models give the insertion range over every sink, derated, for an ideal edge
at the pin: 197 to 342 ps at SS and 113 to 193 ps at FF for ``clk``, 309 to
340 ps and 170 to 188 ps for ``hclk``. The ``clk`` range is wide because it
holds the SRAM clock pins, which are clocked ahead of the registers by design
(45 ps ahead of their mean at FF). A chip that balances its tree against the
block should aim at the mean arrival, not at either end of the range.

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
     - 470 ps of the 1.176 ns core period
   * - ``rpt_*``
     - 530 ps of the core period
   * - ``ahb_*``
     - 1.25 ns of the 2.5 ns fabric period
   * - ``scan_in``, ``scan_out``
     - 40% of the core period

In scan shift every port has 4 ns of the 10 ns tester period. The estimate
stream's neighbour is the channel estimator, placed against the west edge.
The report stream crosses the modem to the encoder, and its budget assumes a
registered input at the encoder.

The SDC files are written from the routed database and source nothing. Each
counts its budgets from one register clock pin per clock, the one whose
arrival is nearest the registers' mean at both SS and FF. On release-01 these
are ``u_intake.g_slot[8].slot_data[43]$_DFF_P_/CLK`` for ``clk`` (0.11 ps
from the mean at SS, 0.08 ps at FF) and ``u_ahb.commit_data[82]$_DFF_P_/CLK``
for ``hclk`` (0.34 ps and 0.23 ps). The pins change with every new layout, so
the SDC must always come from the same ``make views`` as the netlist.

Timing models
-------------

Each model was written from one corner's cells and SPEF, from the functional
constraints without the driving cell. The chip adds its own drivers.

- Derates. The model writer folds the block's 5% derate (1.05 late, 0.95
  early) into the setup, hold, pulse-width and period checks, but not into
  the clock-to-output and clock-tree arcs. Written with every derate at 1.0,
  the SS model had the same clock-to-output tables. The chip must therefore
  apply 1.05 late and 0.95 early to the block's cell arcs, as a design-wide
  ``set_timing_derate -cell_delay`` does. Applied that way, every output of
  the models lies within 4.0 ps late and 7.0 ps early of the flat netlist, on
  the safe side (views-01).
- Without those derates the outputs read up to 35.7 ps early for setup and
  36.1 ps late for hold at SS, and 18.4 ps and 19.8 ps at FF. A chip that
  leaves macros out of its derates must add these margins. Against sign-off's
  own figure: ``ahb_hrdata[0]`` arrives 759.8 ps after the ``hclk`` edge at
  SS in sign-off, and the SS model without derates gives 732.1 ps, which is
  27.7 ps short.
- The models come from the place-and-route tool's timer, which reads some
  cells' arcs more slowly than sign-off. ``ahb_hrdata[0]`` is 7.9 ps later
  there than in sign-off at SS.
- Path exceptions with ``-to`` or ``-through`` are left out of the models, so
  a port check can be tighter than the block's constraints. Every port is
  checked against its own clock, except ``scan_in[15]``, whose chain starts
  among the ``hclk`` registers. Its arcs are against ``hclk``, where the
  block's constraints bound it only by the 2.5 ns crossing limit.
- Ports without arcs: the eight ``ahb_hrdata`` bits that read 0 (one tie
  cell, joined to the other seven bits by ``assign`` statements in the
  netlist), the inputs that the slave does not read (``ahb_haddr[1:0]``,
  ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot``) and ``scan_en``, which
  functional mode holds at 0.
- The models cover functional mode only. Scan-shift timing at the chip uses
  the netlist with ``ouidah_csi_shift.sdc``.

SRAM
----

The kit gives the SRAM ``fakeram_256x128`` a LEF abstract and a typical
Liberty view only. The following figures rest on that and are estimates:

- Every SRAM delay at SS and FF is the typical view with 10% derates (0.90
  early, 1.10 late). The slack of the paths into and out of the SRAMs and
  the 55 ps of hold that their inputs need rest on it.
- The SRAMs' power of 44.9 mW includes the 4 mW that the limits add for each
  SRAM, and the static drop above counts that power.
- The GDS holds each SRAM as an empty cell of the kit's name, placed as in
  the DEF. The SRAM's own layout must replace it at the chip's merge.
