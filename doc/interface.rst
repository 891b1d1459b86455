Ouidah-CSI interface
====================

The block has an estimate stream on the west edge, a report stream on the
east edge, an AHB-Lite slave on the north edge, and clocks, resets and scan on
the south edge. Both streams and the covariance engine run on ``clk``; the
AHB-Lite slave and its registers run on ``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``est_valid``
     - in
     - 1
     - clk
     - estimate beat valid
   * - ``est_ready``
     - out
     - 1
     - clk
     - estimate beat accepted when high with ``est_valid``
   * - ``est_data``
     - in
     - 96
     - clk
     - four antennas, 12-bit real and imaginary parts, Q1.11
   * - ``est_port``
     - in
     - 4
     - clk
     - CSI-RS port of the beat
   * - ``est_prb``
     - in
     - 9
     - clk
     - PRB index of the beat
   * - ``est_last``
     - in
     - 1
     - clk
     - last beat of the occasion
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - report beat taken when high with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 64
     - clk
     - report beat
   * - ``rpt_first``
     - out
     - 1
     - clk
     - first beat of a report
   * - ``rpt_last``
     - out
     - 1
     - clk
     - last beat of a report
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 13
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size; only 32-bit transfers are accepted
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - burst type, not used by the slave
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - protection, not used by the slave
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - error response when high
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; with ``scan_en`` low each shows its chain's last
       flop and has no defined value

Estimate stream
---------------

A beat transfers when ``est_valid`` and ``est_ready`` are both high at a
rising edge of ``clk``. ``est_ready`` does not depend on ``est_valid`` in the
same cycle. The estimator sends the beats of an occasion PRB by PRB, ports 0
to P-1 within a PRB, and marks the last beat with ``est_last``.

- When the core can start an occasion, ``est_ready`` is high and every beat
  that does not start an occasion is accepted and dropped. A beat starts an
  occasion when the core's copy of CTRL.ENABLE is 1, ``est_port`` is 0 and
  ``est_prb`` equals the copied ``first_prb``.
- The core can start an occasion when it is out of reset, holds a
  configuration copy, no occasion is running and the previous report has been
  sent completely (its last beat taken). A new report therefore never
  overwrites an unread one.
- During an occasion the intake counts beats. A beat whose port, PRB or
  ``est_last`` differs from the count's expectation sets the occasion's
  framing error flag (report bit and STATUS.FRAME_ERR). Such a beat still
  takes its counted place (its data is used as the counted port's), and the
  occasion still ends on the count.
- ``est_ready`` is low while the core is in reset, while a configuration copy
  is in flight, and from the last beat of an occasion until the core can
  start the next one.
- With CTRL.ENABLE at 0 in the copy, every beat is accepted and dropped.

Sustained intake at full configuration is one PRB every 182 cycles with
``est_valid`` held high (ceil(544 / 3) at the three lanes that the block is
built with, 136 cycles at four).

Report stream
-------------

The report sits in a buffer of 20 beats. ``rpt_valid`` rises when the whole
report is in the buffer, a fixed number of cycles after the occasion's last
beat (see Latency). Beats leave in order; ``rpt_ready`` only advances the
buffer's read side. ``rpt_first`` is high with beat 0 and ``rpt_last`` with
the final beat. A core reset empties the buffer; the encoder discards any
report that it had not received up to ``rpt_last`` when it sees the next
``rpt_first``.

A report has 2 + ``num_subbands`` beats. Unused bits are 0.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - q1
   * - 3:2
     - q2
   * - 10:4
     - i_1_2, combinatorial beam index
   * - 11
     - rank - 1
   * - 13:12
     - L - 1
   * - 18:16
     - strongest coefficient of layer 1
   * - 21:19
     - strongest coefficient of layer 2 (0 at rank 1)
   * - 26:22
     - ``num_subbands``
   * - 28:27
     - ``layout``
   * - 29
     - framing error during the occasion

.. list-table:: Beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 3i+2:3i
     - wideband amplitude k1 of layer 1, coefficient i (i < 2L)
   * - 32+3i+2:32+3i
     - wideband amplitude k1 of layer 2, coefficient i (0 at rank 1)

.. list-table:: Beat 2 + s, subband s
   :header-rows: 1

   * - Bits
     - Field
   * - 4i
     - subband amplitude k2 of layer 1, coefficient i
   * - 4i+3:4i+1
     - phase of layer 1, coefficient i
   * - 32+4i
     - subband amplitude k2 of layer 2, coefficient i
   * - 32+4i+3:32+4i+1
     - phase of layer 2, coefficient i

A coefficient that carries a subband amplitude and an 8-PSK phase has both
fields. One that carries a QPSK phase only has k2 = 0 and the phase 0 to 3.
The strongest coefficient and coefficients with k1 = 0 have both fields at 0.

Latency
-------

The latency is counted in ``clk`` cycles from the cycle in which the
occasion's last beat transfers to the cycle in which ``rpt_valid`` rises. It
depends on the configuration only, and its formula is given in :doc:`plan`.

Registers
---------

The slave decodes ``ahb_haddr[12:0]``. All registers are 32 bits wide and only
32-bit transfers (``ahb_hsize`` = 2) are accepted; any other size gets an
ERROR response and changes nothing. Reads of unmapped addresses return 0 with
OKAY; writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0C51_0100
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - CONFIG
     - RW
     - 0x0000_0048
     - 1:0 layout, 4:2 L, 5 rank - 1, 10:6 ``num_subbands``, 12:11 subband
       size code (4, 8, 16, 32 PRBs), 24:16 ``first_prb``
   * - 0x00C
     - STATUS
     - RO, bits 3:2 W1C
     - 0
     - 0 CORE_READY, 1 BUSY, 2 GRID_ERR, 3 FRAME_ERR
   * - 0x1000 to 0x1FFF
     - GRID
     - WO
     - none
     - grid-table window, 32-bit slice ``addr[3:2]`` of word ``addr[11:4]``

The reset value of CONFIG is layout 0, L = 2, rank 1, one subband of 4 PRBs,
``first_prb`` 0.

- CORE_READY is the core's reset state as the fabric side sees it: 1 when the
  core is out of reset.
- BUSY is 1 from an occasion's first beat until its report is in the buffer.
- GRID_ERR is set when a slice-3 grid-table write ends with ERROR, because
  the core refused it or was in reset. A wrong transfer size does not set it.
  FRAME_ERR is set when an occasion had a framing error.
- Unlisted register bits read 0 and ignore writes. CONFIG is stored as
  written, without a range check; values outside the ranges of :doc:`plan`
  give an undefined report.

Grid-table writes
~~~~~~~~~~~~~~~~~

The grid table has no write mask, so 128-bit words are written whole. Writes
to slices 0 to 2 of a word are held in the fabric side's write buffer and get
OKAY at once. A write to slice 3 commits the word with the three held slices:
``ahb_hreadyout`` stays low while the request crosses to the core and its
answer returns, and the transfer then ends with OKAY when the core wrote the
word or with ERROR when it refused.

- The core alone decides, in one cycle, between a pending grid write and an
  occasion's first beat. A write is refused while the table is in use, which
  is from an occasion's first accepted beat until the beam selection has
  copied the chosen beams' coefficients out of the table. A write that is
  pending in the cycle in which a first beat is accepted is refused, because
  the beat was offered before the write arrived.
- The length of a slice-3 write that reaches the core follows from the phase
  of the two clocks. Let t0 be the rising edge of ``hclk`` that samples its
  address phase. The request is launched at t0 + Thclk, the core samples it
  at the first rising edge of ``clk`` after the launch (c), and the core's
  answer leaves at c + 3 Tclk. With h the first rising edge of ``hclk`` after
  c + 3 Tclk, the write ends with OKAY at h + 3 Thclk when the core wrote the
  word, and with ERROR at h + 4 Thclk when it refused it. Counted from t0,
  that is (h - t0) / Thclk + 3 ``hclk`` cycles for OKAY and one more for
  ERROR.
- With ``clk`` at 850 MHz and ``hclk`` at 400 MHz, c + 3 Tclk falls 3.53 to
  4.70 ns after the launch, so h is always the third ``hclk`` edge after t0.
  Every slice-3 write that the core writes therefore takes exactly 6 ``hclk``
  cycles, and every one that it refuses takes 7, for any phase of the clocks.
  The answer leaves at least 0.29 ns, less the flop delays, before the next
  ``hclk`` edge, so a late synchronizer adds no cycle. The request
  synchronizer can only resolve late when c falls just after the launch, and
  the answer then leaves as in the latest case above.
- The crossing is idle again at most two ``hclk`` cycles after a slice-3
  write ends. A slice-3 write whose address phase is sampled earlier is
  launched one cycle after the crossing is idle instead of at t0 + Thclk.
- A refused write changes nothing in the table and sets STATUS.GRID_ERR.
- A slice-3 write while the core is in reset, as the fabric side sees it,
  gets ERROR at once.
- Reads of the grid window return 0 with OKAY.

Resets
------

Both resets are asynchronous at the pins and released synchronously inside
their own domains. Every flop resets synchronously. A domain's reset ends at
the second rising edge of its clock after its reset pin rises, so the first
cycle after a reset is the cycle that starts at that edge. An AHB address
phase sampled at the third rising edge of ``hclk`` after ``hresetn`` rises, or
later, is served; the master must not start a transfer earlier, because the
slave still ignores it with ``ahb_hreadyout`` high.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Fabric side
   * - ``rst_n`` low
     - occasion abandoned, report buffer emptied, ``est_ready`` and
       ``rpt_valid`` low, configuration copy cleared
     - registers kept; CORE_READY falls; a grid write in flight ends with
       ERROR unless the core's answer arrived before the reset was seen (a
       write that ends with ERROR this way may already be in the table)
   * - ``hresetn`` low
     - a running occasion goes on with its copy; no new configuration copy
       is taken until the fabric side is out of reset, and the configuration
       then counts as changed, so the next copy holds the reset values
       (ENABLE 0)
     - registers to reset values; the bus sees ``ahb_hreadyout`` high
   * - both low
     - as for each alone
     - as for each alone

Each half of a clock crossing is held in reset while either domain is, so no
request survives a reset of one domain and none is replayed after it. The data
of a crossing sits in holding registers without reset, loaded only when a new
request is launched, so a reset during a capture cannot tear a word.

Both resets must be asserted at power-up.

Minimum reset length: ``rst_n`` and ``hresetn`` must each stay low for at
least 8 cycles of ``clk`` and 8 cycles of ``hclk`` (20 ns). The structures
need less: ``rst_n`` must cover the two-stage synchronizer and 8 cycles of
internal reset, so that the fabric half of each crossing, which sees the core
reset within 3 ``hclk`` edges, is cleared too (9 ``clk`` cycles, 10.6 ns);
``hresetn`` needs 2 ``hclk`` cycles (5.0 ns). The clock gates add no cycle,
because the reset is ORed into each gate's enable and the latch passes it in
the same cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - grid write while the table is in use
     - ERROR, table unchanged, GRID_ERR set
   * - grid write and first beat in the same core cycle
     - the beat is accepted and the write is refused with ERROR
   * - CONFIG or CTRL write during an occasion
     - the running occasion keeps its copy; the new values apply from the
       next occasion that starts after the fabric's change flag has crossed
       and a new copy has been taken
   * - first beat while the previous report is unread
     - ``est_ready`` stays low until the last beat of that report is taken
   * - access in the first cycle after a reset ends
     - served normally by the side that left reset; a grid write that reaches
       a core still in reset gets ERROR
