Ouidah-CSI interface
====================

The block has an estimate stream on the west edge, a report stream on the
east edge, an AHB-Lite slave on the north edge, and clocks, resets and scan on
the south edge. Both streams and the covariance engine run on ``clk``; the
AHB-Lite slave and its registers run on ``hclk``. Everything below holds for
the released lane count of three.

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
     - four antennas, 12-bit real and imaginary parts, Q1.11. Antenna a
       carries h[p][a] for the beat's port p, the channel H[a][p] from CSI-RS
       port p to receive antenna a, as in y = H W x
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
     - report beat, defined only with ``rpt_valid``
   * - ``rpt_first``
     - out
     - 1
     - clk
     - first beat of a report, 0 while ``rpt_valid`` is low
   * - ``rpt_last``
     - out
     - 1
     - clk
     - last beat of a report, 0 while ``rpt_valid`` is low
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 13
     - hclk
     - byte address; bits 1:0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type; NONSEQ and SEQ start a transfer, IDLE and BUSY are
       ignored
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
     - read data, 0 outside a read's data phase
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
rising edge of ``clk``. ``est_ready`` is registered and does not depend on
``est_valid`` in the same cycle. The estimator sends the beats of an occasion
PRB by PRB, ports 0 to P-1 within a PRB, and marks the last beat with
``est_last``.

- When the core can start an occasion, ``est_ready`` is high and every beat
  that does not start an occasion is accepted and dropped. A beat starts an
  occasion when the core's copy of CTRL.ENABLE is 1, ``est_port`` is 0 and
  ``est_prb`` equals the copied ``first_prb``. With ENABLE at 0 in the copy,
  every beat is accepted and dropped.
- The core can start an occasion when it is out of reset, holds a
  configuration copy that no later register write or fabric reset has made
  stale, no occasion is running and the previous report has been sent
  completely (its last beat taken). A new report therefore never overwrites
  an unread one.
- During an occasion the intake counts beats. A beat whose port, PRB or
  ``est_last`` differs from the count's expectation sets the occasion's
  framing error flag (report bit and STATUS.FRAME_ERR). Such a beat still
  takes its counted place (its data is used as the counted port's), and the
  occasion still ends on the count.
- ``est_ready`` is low while the core is in reset and until it holds its
  first copy after the reset, from the cycle after a configuration change
  reaches an idle core until the new copy is taken, during an occasion while
  the sample buffer has no free slot, and from the last beat of an occasion
  until the core can start the next one.

With ``est_valid`` held high the intake takes at most ceil(4E / 3) cycles a
PRB and 4E / 3 on average: 181, 181 and 182 in turn at 16 ports, 48 at 8
ports (run ports-01).

Report stream
-------------

The report sits in a buffer of 20 beats. ``rpt_valid`` rises when the whole
report is in the buffer, a fixed number of cycles after the occasion's last
beat (see `Latency`_), and stays high until the report's last beat is taken.
Beats leave in order, and ``rpt_ready`` only advances the buffer's read side,
so a late reader delays nothing but the next occasion. ``rpt_first`` is high with beat 0 and ``rpt_last`` with the final
beat. A core reset empties the buffer, so the receiver must discard any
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
     - subband amplitude k2 of layer 2, coefficient i (0 at rank 1)
   * - 32+4i+3:32+4i+1
     - phase of layer 2, coefficient i (0 at rank 1)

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

The slave decodes ``ahb_haddr[12:0]`` and answers every accepted transfer
without wait states, except a grid-table commit (see `Grid-table writes`_).
Only 32-bit transfers (``ahb_hsize`` = 2) are accepted; any other size gets
a two-cycle ERROR response and changes nothing. Offsets 0x010 to 0xFFF are
unmapped: reads return 0 with OKAY and writes are ignored. With no transfer
in its data phase the slave drives ``ahb_hreadyout`` high and ``ahb_hresp``
low.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
   * - 0x000
     - ID
     - 31:0
     - block identifier
     - RO
     - 0x0C51_0100
   * - 0x004
     - CTRL
     - 0
     - ENABLE, occasions may start
     - RW
     - 0
   * - 0x008
     - CONFIG
     - 1:0
     - ``layout``
     - RW
     - 0
   * -
     -
     - 4:2
     - ``beams``, L
     - RW
     - 2
   * -
     -
     - 5
     - rank - 1
     - RW
     - 0
   * -
     -
     - 10:6
     - ``num_subbands``
     - RW
     - 1
   * -
     -
     - 12:11
     - subband size code, 4 << code PRBs
     - RW
     - 0
   * -
     -
     - 24:16
     - ``first_prb``
     - RW
     - 0
   * - 0x00C
     - STATUS
     - 0
     - CORE_READY
     - RO
     - follows the core
   * -
     -
     - 1
     - BUSY
     - RO
     - 0
   * -
     -
     - 2
     - GRID_ERR
     - RO, write 1 to clear
     - 0
   * -
     -
     - 3
     - FRAME_ERR
     - RO, write 1 to clear
     - 0
   * - 0x1000 to 0x1FFF
     - GRID
     - 31:0
     - slice ``haddr[3:2]`` of grid word ``haddr[11:4]``
     - WO, reads return 0
     - none

CONFIG resets to 0x0000_0048 (layout 0, L = 2, rank 1, one subband of 4
PRBs, ``first_prb`` 0). Register bits not listed read 0 and ignore writes.
CONFIG is stored as written, without a range check. Values outside the
ranges of :doc:`plan` are not allowed. With them the report is undefined or
never comes, and the core may stay in the occasion until a core reset.

- CORE_READY is 1 when the core is out of reset, as the fabric side sees it
  through a two-stage synchronizer. It keeps following the core during a
  fabric reset, so its value after a reset depends on the core.
- BUSY is 1 from an occasion's first beat until its report is in the buffer,
  seen through a two-stage synchronizer.
- GRID_ERR is set when a slice-3 grid-table write ends with ERROR, because
  the core refused it or was in reset. A wrong transfer size does not set it.
- FRAME_ERR is set at the third rising edge of ``hclk`` after the ``clk``
  edge that follows the transfer of an occasion's first wrong beat, or at
  the fourth when the crossing delay makes the change miss the first of
  them. Later wrong beats of the same occasion do not set it again, also
  after software has cleared it.

Grid-table writes
~~~~~~~~~~~~~~~~~

The grid table has no write mask, so 128-bit words are written whole. Writes
to slices 0 to 2 are held in the fabric side's write buffer and get OKAY at
once. A write to slice 3 commits its own data with the three held slices to
its word: ``ahb_hreadyout`` stays low while the request crosses to the core
and its answer returns, and the transfer then ends with OKAY when the core
wrote the word or with ERROR when it refused. The held slices carry no word
address and are not cleared by a commit, so a slice-3 write takes whatever
was last written to slices 0 to 2.

- The core alone decides, in one cycle, between a pending grid write and an
  occasion's first beat. A write is refused while the table is in use, which
  is from the cycle in which an occasion's first beat is accepted to the
  cycle before T_grid. T_grid is counted from the cycle in which the
  occasion's last beat transfers, as the latency is, and equals
  T_entries + (W + 1) T_sum + P + T_beam + 24 in the terms of the latency
  formula, 596 cycles at three lanes and 435 at four for layout 3 with L = 2
  and one subband (run ports-01). A write that is decided in the cycle in which a first beat is
  accepted is refused.
- A refused write changes nothing in the table and sets STATUS.GRID_ERR.
- A slice-3 write while the core is in reset, as the fabric side sees it,
  gets ERROR at once and sets STATUS.GRID_ERR.

The length of a slice-3 write that reaches the core follows from the phase
of the two clocks and from two crossing delays. The request delay dr runs
from the clock pin of the request flop (``hclk``) to the data pin of the
first stage of the core's request synchronizer, with its setup time. The
answer delay da runs in the same way from the answer flop (``clk``) to the
first stage of the fabric side's answer synchronizer.

- Let t0 be the rising edge of ``hclk`` that samples the address phase. The
  request is launched at t0 + Thclk, and the core samples it at the first
  rising edge of ``clk`` at least dr after the launch (c). The core decides
  the write in the cycle that ends at c + 2 Tclk, and its answer leaves at
  c + 3 Tclk. With h the first rising edge of ``hclk`` at least da
  after c + 3 Tclk, the write ends with OKAY at h + 3 Thclk when the core
  wrote the word, and with ERROR at h + 4 Thclk when it refused it. Counted
  from t0, that is (h - t0) / Thclk + 3 ``hclk`` cycles for OKAY and one
  more for ERROR.
- With E the ``clk`` edge at which an occasion's last beat transfers, a write
  is decided in cycle T_grid or later, and written, when its launch comes
  later than E + (T_grid - 3) Tclk - dr. It is refused when the launch comes
  at that time or earlier. A layout's dr lies between 0 and the crossing
  bound (1.176 ns at 850 MHz, 1.0 ns at 1 GHz), so a write launched less
  than that bound before E + (T_grid - 3) Tclk can take either outcome.
- c falls less than dr + Tclk after the launch, so the answer reaches the
  fabric side less than dr + da + 4 Tclk after it. h is then the third
  ``hclk`` edge after t0, 2 Thclk after the launch, whenever dr + da stays
  below the margin 2 Thclk - 4 Tclk. Every slice-3 write that the core
  writes then takes exactly 6 ``hclk`` cycles, and every one that it refuses
  takes 7, for any phase of the clocks.
- A synchronizer that resolves late acts as a later edge. The request
  synchronizer can only do so when c falls just after the request arrives,
  and the answer then leaves as in the latest case above, so the margin
  covers it. The margin must also cover the skew between the flops of one
  clock and the clocks' jitter.
- The crossing bounds of the functional constraints allow more than the
  margin. A layout that only meets the bounds may end a write on a later
  ``hclk`` edge: one at 1 GHz, and up to two at 850 MHz, where the bounds
  allow 3.38 ns beyond the margin of 0.296 ns.

.. list-table:: Length of a slice-3 write, ``hclk`` at 400 MHz
   :header-rows: 1

   * -
     - 850 MHz
     - 1 GHz
   * - Answer leaves after the launch, dr = 0
     - 3.528 to 4.704 ns
     - 3.0 to 4.0 ns
   * - Margin for dr + da, 2 Thclk - 4 Tclk
     - 0.296 ns
     - 1.0 ns
   * - Lengths within the margin, OKAY and ERROR
     - 6 and 7 cycles
     - 6 and 7 cycles
   * - dr + da allowed by the crossing bounds
     - 1.176 + 2.5 = 3.676 ns
     - 1.0 + 1.0 = 2.0 ns
   * - Lengths under the bounds, OKAY and ERROR
     - 6 to 8 and 7 to 9 cycles
     - 6 or 7 and 7 or 8 cycles
   * - dr + da of release-08 at SS
     - 0.202 + 0.247 = 0.449 ns
     - 0.202 + 0.247 = 0.449 ns
   * - Lengths of release-08 at SS, OKAY and ERROR
     - 6 or 7 and 7 or 8 cycles
     - 6 and 7 cycles

The release-08 delays are sign-off's at SS, the bound less the slack of the
paths from ``u_ahb.u_grid_handshake.request`` and
``u_ahb.u_grid_handshake.answer`` to the first stages of the synchronizers.
They are the same at both grades, since the layout is one. At 1 GHz they
leave 0.55 ns of the margin for skew and jitter, and the clock pins of the
handshake's flops lie within 0.6 ps of each other in each clock. At
850 MHz they exceed the margin by 0.153 ns at SS. A write whose request
reaches the core's synchronizer less than 0.153 ns after a ``clk`` edge,
about one phase in eight, then ends one ``hclk`` cycle later than the
table's 6 and 7. At TT the sum is 0.294 ns and at FF 0.211 ns, within the
margin, though at TT with only 2 ps left for skew and jitter.

The testbench runs the RTL without delays (dr = da = 0) and checks the
length of every timed commit against its clock phase. It sees 6 cycles for
OKAY and 7 for ERROR at both periods.

The crossing is idle again at most two ``hclk`` cycles after a slice-3 write
ends, while dr + da stays below 2 Thclk - 3 Tclk (1.472 ns at 850 MHz,
2.0 ns at 1 GHz), which release-08 meets at both grades. A slice-3 write
whose address phase is sampled earlier is launched at the end of the first
cycle in which the crossing is idle instead of at t0 + Thclk, and takes
correspondingly longer.

Resets
------

Both reset pins may change at any time. Each is sampled by a two-stage
synchronizer in its own domain, and every flop resets synchronously, so both
clocks must run while either reset is low. A domain's reset takes effect two
or three edges of its clock after its pin falls, and ends at the second
rising edge after its pin rises, or at the third when the change reaches the
first stage too late for the first edge. The path from each pin is bounded by
one period of its clock in both speed grades, so no later edge is needed.
The first cycle after a reset is the cycle that starts at that edge. With
``hresetn`` released just after an ``hclk`` edge, as AHB-Lite requires, an
address phase sampled at the third rising edge of ``hclk`` after ``hresetn``
rises, or later, is served. The master must not start a transfer earlier,
because the slave ignores it with ``ahb_hreadyout`` high and ``ahb_hresp``
low.

Each domain sees the other's reset through a two-stage synchronizer. Each
half of a clock crossing is held in reset while either domain is, so no
request survives a reset of one domain and none is replayed after it. The
data of a crossing sits in holding registers without reset, loaded only when
a new request is launched, so a reset during a capture cannot tear a word.

.. list-table::
   :header-rows: 1

   * -
     - ``rst_n`` low, core reset
     - ``hresetn`` low, fabric reset
   * - Cleared
     - the running occasion, the report buffer, the configuration copy (to
       ENABLE 0), the occasion's framing error; ``est_ready``, ``rpt_valid``,
       ``rpt_first`` and ``rpt_last`` are low
     - CTRL and CONFIG to their reset values, GRID_ERR, FRAME_ERR and BUSY to
       0, any open transfer; the bus sees ``ahb_hreadyout`` high,
       ``ahb_hresp`` low and ``ahb_hrdata`` at 0
   * - Kept
     - CTRL, CONFIG, GRID_ERR and FRAME_ERR, the grid table, the held grid
       slices
     - the running occasion and its copy, the report buffer, the grid table,
       the held grid slices
   * - Seen by the other side meanwhile
     - CORE_READY and BUSY fall. A slice-3 write gets ERROR and sets
       GRID_ERR; one in flight ends with ERROR unless the core's answer
       arrived before the reset was seen, and a write that ends with ERROR
       this way may already be in the table. Register accesses are served.
       The reset never shows as a framing error.
     - No configuration copy is taken. An idle core keeps its copy and may
       still start an occasion with it. A configuration copy in flight is
       abandoned and asked for again. A framing error in this time is given
       in its report but not in STATUS.FRAME_ERR.
   * - After the release
     - the core takes a new copy of CTRL and CONFIG, and ``est_ready`` rises
       once it has it
     - the configuration counts as changed, so the core's next copy holds
       the reset values (ENABLE 0), taken at once when the core is idle and
       after the report otherwise

With both resets low, each side is cleared as in its own column and only the
grid table and the held slices are kept. The core takes its copy once both
are out of reset, in whichever order they are released, and that copy holds
the reset values. Both resets must be asserted at power-up.

Each reset pin must stay low for at least 8 cycles of ``clk`` and 8 cycles
of ``hclk``. The ``hclk`` term decides in both speed grades, so this is 20 ns.
It is the length that the testbench applies in its run ``test=minreset``.
The synchronizers need less, and we derive that here for both grades.

The internal reset of a domain lasts at least one cycle less than its pin is
low. Only the edges at the two ends of the pulse can meet a change inside the
setup and hold window of the first stage, and both changes take the same path
from the pin. The clock gates add no cycle, because the reset is ORed into
each gate's enable and the latch passes it in the same cycle.

A reset of one domain clears that domain's halves of the crossings at its
first edge, but the other domain's halves only after the other synchronizer
has taken it. The domain in reset must therefore hold its own halves until
the cleared outputs of the other halves have reached them. Otherwise a
request or answer from before the reset is taken as new when the reset ends.
For a core reset these outputs are the request of the grid-table write and
the answer of the configuration copy (``hclk`` flops). For a fabric reset they
are the answer of the grid-table write, the request of the configuration
copy and the framing-error toggle (``clk`` flops).

Let R be the edge at which the internal reset rises, T the period of its
clock, To the period of the other clock and N the length of the internal
reset in cycles:

- The reset reaches the other domain's synchronizer within the crossing
  bound into that domain.
- Its first stage takes the reset at the next edge, less than To later. The
  second stage follows one To later, and the other halves are cleared at the
  edge after that, so before 3 To plus the bound have passed since R.
- The cleared outputs reach the synchronizers of the own halves within the
  crossing bound back into the own domain.
- The own halves are held at the N edges after R and sample again at
  R + (N + 1) T, which must not come earlier than the cleared outputs.

The two bounds are the ``set_max_delay`` values between the clocks in the
functional constraints of each grade: one period of the capturing clock,
that is 1.176 ns into ``clk`` and 2.5 ns into ``hclk`` at 850 MHz, and 1.0 ns
in both directions at 1 GHz. Sign-off checks every path between the clocks
against them, from the clock pin of the launching flop to the data pin of the
capturing one with its setup time, so they cover the clock-to-output, gate
and wire delays of both crossings. We use the bounds rather than the delays
of the present layout, because the bounds hold for any layout that passes
sign-off. Edges are counted at each flop's clock pin, so the margin must also
cover the skew among the flops of one clock, which is below 0.1 ns (Clocks
and resets in :doc:`integration`), and the clock jitter that the constraints
allow for (35 ps on ``clk`` and 75 ps on ``hclk``).

The configuration change flag and the busy level are not cleared by the
other domain's reset and need not be. Each is a level that the receiving
side reads again after its own reset.

.. list-table:: ``rst_n``, core reset
   :header-rows: 1

   * -
     - 850 MHz
     - 1 GHz
   * - Bound into ``hclk``, 3 ``hclk`` periods, bound into ``clk``
     - 2.5 + 7.5 + 1.176 = 11.176 ns
     - 1.0 + 7.5 + 1.0 = 9.5 ns
   * - Internal reset N
     - 9 ``clk`` cycles
     - 9 ``clk`` cycles
   * - ``clk`` halves sample again, (N + 1) T
     - 11.76 ns
     - 10.0 ns
   * - Margin
     - 0.584 ns
     - 0.5 ns
   * - Minimum ``rst_n`` low
     - 10 ``clk`` cycles, 11.76 ns
     - 10 ``clk`` cycles, 10.0 ns

.. list-table:: ``hresetn``, fabric reset
   :header-rows: 1

   * -
     - 850 MHz
     - 1 GHz
   * - Bound into ``clk``, 3 ``clk`` periods, bound into ``hclk``
     - 1.176 + 3.528 + 2.5 = 7.204 ns
     - 1.0 + 3.0 + 1.0 = 5.0 ns
   * - Internal reset N
     - 2 ``hclk`` cycles
     - 2 ``hclk`` cycles
   * - ``hclk`` halves sample again, (N + 1) T
     - 7.5 ns
     - 7.5 ns
   * - Margin
     - 0.296 ns
     - 2.5 ns
   * - Minimum ``hresetn`` low
     - 3 ``hclk`` cycles, 7.5 ns
     - 3 ``hclk`` cycles, 7.5 ns

At 1 GHz an internal fabric reset of one cycle would bring the ``hclk`` halves
back exactly 5.0 ns after R, with nothing left for skew, so we count two.
Both minimums are also long enough for the other domain to take the reset
at all: the internal core reset spans more than three ``hclk`` periods, and
the internal fabric reset more than four ``clk`` periods.

Under the 20 ns rule the margin is wide in both grades. Note that it comes
from the ``hclk`` term: 8 ``clk`` cycles alone would be short for ``rst_n``,
which needs 10.

.. list-table:: Margin of the 20 ns rule
   :header-rows: 1

   * -
     - 850 MHz
     - 1 GHz
   * - ``rst_n``: internal reset, own halves sample again
     - 16 ``clk`` cycles, 19.99 ns
     - 19 ``clk`` cycles, 20.0 ns
   * - ``rst_n``: margin over 11.176 or 9.5 ns
     - 8.816 ns, 7 cycles
     - 10.5 ns, 10 cycles
   * - ``hresetn``: internal reset, own halves sample again
     - 7 ``hclk`` cycles, 20.0 ns
     - 7 ``hclk`` cycles, 20.0 ns
   * - ``hresetn``: margin over 7.204 or 5.0 ns
     - 12.796 ns, 5 cycles
     - 15.0 ns, 6 cycles

The testbench shows the 20 ns rule only. Its run ``test=minreset`` applies
pulses of exactly 20 ns, at a random phase, starting in each ``clk`` cycle of
a grid-table write and of a configuration copy, for a core, a fabric and a
joint reset. It runs in RTL simulation without delays, and the sign-off
bench check of the 1 GHz grade runs it at the 1 GHz period. It applies neither the minimums above nor any
crossing delay, so the margins in the tables rest on this derivation and on
the crossing bounds that sign-off checks.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CTRL or CONFIG write during an occasion
     - the running occasion keeps its copy; the new values apply from the
       first occasion that starts after the copy that follows its report
   * - CTRL or CONFIG write while the core is idle
     - the change reaches the core through a two-stage synchronizer,
       ``est_ready`` falls in the next cycle and stays low while a copy is
       taken (its length is in :doc:`plan`, Configuration copy). A first
       beat accepted before ``est_ready`` falls starts an occasion with the
       previous copy, and the write then applies from the next occasion
   * - CTRL or CONFIG write in the ``hclk`` cycle of a snapshot
     - the write is not in that snapshot; the change flag stays set, so the
       core takes another copy
   * - register write, then a read of the same register
     - the read returns the written value
   * - STATUS write of 1 to a flag in the cycle in which the flag is set
     - the flag stays set
   * - grid write while the table is in use
     - ERROR, table unchanged, GRID_ERR set
   * - grid write decided in the core cycle of a first beat
     - the beat is accepted and the write is refused with ERROR
   * - grid write decided in cycle T_grid after an occasion's last beat or
       later, or between occasions
     - the word is written and applies from the next occasion
   * - slice-3 write while the crossing still serves the previous commit
     - ``ahb_hreadyout`` stays low until the crossing is idle; no write is
       lost
   * - first beat offered while an occasion runs
     - ``est_ready`` stays low from the running occasion's last beat until
       its report has been taken and the configuration copy that follows it
       is done; the beat waits
   * - report beat held by ``rpt_ready`` low
     - ``rpt_valid`` and the beat stay; the core finishes its work, but no
       new occasion starts until the report's last beat is taken
   * - access in the first cycle after a reset ends
     - served normally by the side that left reset; a grid write that reaches
       a core still in reset gets ERROR
