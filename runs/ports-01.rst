ports-01: port timing of the RTL
================================

The interface and the plan stated a few things at the ports that the RTL
does not do, and left the cycle of others open: the intake rate at three
lanes, what CONFIG values out of range do, what raises the configuration
change flag, how long a configuration copy holds ``est_ready`` low, the last
cycle in which the grid table refuses a write, and the edge at which
FRAME_ERR is set. We measured each with a bench of its own, at commit
8f0831f (the RTL has not changed since commit 4a76de6), and wrote the
figures into the documents. No RTL, testbench or layout file changed.

Bench
-----

``tests/ports/ports_tb.sv`` drives the block at its ports with
``scripts/run_bench.py`` in Verilator, at two build threads. It generates
``hclk`` from absolute edge times, so that a run can move the phase of
``hclk`` against ``clk`` by a set amount while the bus is idle. It reads
four internal signals to time events that the ports do not show: the
configuration request, the sequencer's copy state, the grid decision and the
table's use. Every figure is also checked, so that a run fails when the RTL
moves away from what the documents say:

- ``intake``: beats offered back to back at 16 and 8 ports for 24 PRBs. The
  time of a PRB is counted from its last beat to the next PRB's last beat.
  Each must be at most ceil(4E / LANES), three in a row must come to 4E at
  three lanes, and each must equal E at four.
- ``copy``: 1,500 trials of two CTRL writes of the value held, the second
  0 to 14 ``hclk`` cycles after the first, with ``hclk`` moved by 37 ps
  before each trial. Every edge of every copy is checked against the chain of
  synchronizer stages in ``ocsi_ahb`` and ``ocsi_handshake``, as the plan's
  Configuration copy section gives it.
- ``gridend``: the latency and the first cycle without the grid table for
  five configurations, against the latency formula's terms. Then ten
  occasions of layout 3 with L = 2 and one subband, each with one slice-3
  write placed so that the core decides it 5 cycles before to 4 cycles after
  that cycle. The decision cycle is checked against the launch, as the
  interface's Grid-table writes section gives it.
- ``frame``: 100 occasions, each with ``hclk`` moved by 173 ps, with a wrong
  beat early in the occasion and another one after software has cleared
  FRAME_ERR.
- ``flag``: every kind of register and grid access to an idle, enabled
  core, and CTRL and CONFIG writes of the values held.
- ``prbwrap``: one occasion from ``first_prb`` 510.
- ``range``: L = 0, no subbands and 19 subbands.
- In every run, a data phase without a transfer to the slave (``ahb_hsel``
  low, IDLE or BUSY, including traffic to another slave with wait states)
  must see ``ahb_hreadyout`` high and ``ahb_hresp`` low, and ``rpt_valid``
  must stay high until the report's last beat is taken, with ``rpt_ready``
  low a quarter of the time.

``make ports`` builds three lanes and makes every run at 1.176 ns and
1.0 ns, then builds four lanes for ``intake`` and ``gridend`` at 1.176 ns.
``make ports-bad`` builds a copy of the RTL with nine faults, each switched
on by a plusarg (sed scripts in ``tests/cases/ports_bad``), and requires
each check to fail on its fault. It also runs ``range`` with the values
moved into their ranges (``+range_in_bounds``), where all three of its
checks must fail.

Results
-------

Intake at three lanes, 16 ports, from ``make ports``::

    INTAKE 16 ports, 3 lanes, cycles between the last beats of PRBs 0 to 23: 168 181 181 182 181 181 182 ...
    INTAKE 16 ports: 181 cycles for 15 of PRBs 2 to 23
    INTAKE 16 ports: 182 cycles for 7 of PRBs 2 to 23
    FIGURE intake_cycles_16ports_prbs_3_to_23 3808

3,808 cycles for 21 PRBs is 544 / 3 a PRB. The first PRB loads into an
empty sample buffer and takes fewer. 8 ports take 48 cycles a PRB at three
lanes, and four lanes take 136 and 36.

Configuration copy at 1.176 ns::

    COPY one copy, crossing idle: est_ready low 13 cycles in 287 runs
    COPY one copy, crossing idle: est_ready low 14 cycles in 293 runs
    COPY one copy, crossing idle: est_ready low 15 cycles in 590 runs
    COPY one copy after a copy: est_ready low 16 cycles in 28 runs
    COPY one copy after a copy: est_ready low 17 cycles in 50 runs
    COPY request waited 6 cycles for the crossing in 83 copies
    COPY 1500 trials of two writes at clk period 1.176 ns, flag to the next clk edge in 25 of 25 bins of Tclk / 25
    FIGURE copy_low_idle_cycles 13 to 15
    FIGURE copy_low_after_copy_cycles 13 to 17
    FIGURE copy_low_two_copies_cycles 30 to 34

.. list-table:: ``est_ready`` low for a copy, ``clk`` cycles
   :header-rows: 1

   * - Copy
     - 1.176 ns
     - 1.0 ns
   * - one copy, its request without a wait
     - 13 to 15
     - 14 or 15
   * - one copy at any time after an earlier one
     - 13 to 17
     - 14 to 19
   * - two copies in one run of ``est_ready`` low
     - 30 to 34
     - 34 to 37

The write's flag fell in every 25th part of the ``clk`` period over the
trials at both periods. Because the copy starts from an ``hclk`` edge, not
every phase of the request against ``hclk`` can occur, and the lengths
cover a narrower range than a free phase would give.

End of the grid table's use, three lanes::

    GRIDEND layout 3, L = 2, rank 1, 1 subbands, 3 lanes: latency 2255 (formula 2255), terms to the end of T_beam 572, first cycle without the table 596, difference 24
    GRIDEND write decided 595 cycles after the last beat: ERROR, GRID_ERR 1
    GRIDEND write decided 596 cycles after the last beat: OKAY, GRID_ERR 0

The difference of 24 cycles holds for all five configurations at both lane
counts. Four lanes refuse the write decided in cycle 434 and write the one
decided in cycle 435 (411 + 24).

FRAME_ERR, both periods::

    FRAME FRAME_ERR set at hclk edge 3 after the reference in 100 occasions
    FRAME reference clk edge to the next hclk rise in 24 of 25 bins of 100 ps

The reference is the ``clk`` edge after the one at which the first wrong
beat transfers. No later wrong beat of the same occasion set the flag again
after it was cleared.

CONFIG out of range::

    RANGE L = 0: 0 reports, est_ready high in 0 of 100000 cycles, STATUS 0x3, sequencer state 6
    RANGE no subbands: 0 reports, est_ready high in 99990 of 100000 cycles, STATUS 0xb, sequencer state 2
    RANGE 19 subbands: report of 21 beats

At L = 0 the core stops in its eigenvector step (state 6) with BUSY set and
``est_ready`` low. With no subbands the intake counts toward 32 subbands and
keeps taking beats as part of the occasion. In both a core reset brought the
core back, and a valid occasion then gave its report.

.. list-table:: Statements before and after
   :header-rows: 1

   * - Item
     - Before
     - After (this run)
   * - intake at three lanes, 16 ports
     - one PRB every 182 cycles
     - 181, 181 and 182 in turn, 544 / 3 on average
   * - full-load occasion, intake and latency
     - at most 100,718 cycles
     - at most 100,622 cycles
   * - configuration copy
     - no length
     - 13 to 17 cycles at 850 MHz, 14 to 19 at 1 GHz, one copy
   * - grid table free
     - once the beams' coefficients are copied out
     - decisions from T_entries + (W + 1) T_sum + P + T_beam + 24
   * - FRAME_ERR
     - set when an occasion had a framing error
     - third ``hclk`` edge after the ``clk`` edge that follows the wrong
       beat's transfer, once per occasion
   * - change flag
     - any register write
     - CTRL and CONFIG writes of any value, fabric reset
   * - CONFIG out of range
     - undefined report
     - not allowed, report undefined or missing, core reset may be needed

Not checked
-----------

- Every run is RTL simulation without crossing delays. The figures for a
  layout (up to four cycles more for a copy, the window of one crossing bound
  for a grid write at the end of the table's use, the fourth ``hclk`` edge
  for FRAME_ERR) are derived from the crossing bounds, not simulated.
- Trials in which an edge of one clock fell within 1 ps of an edge of the
  other were checked against the same edge chain but left out of the copy
  counts (59 at 1.176 ns, 9 at 1.0 ns) and of the FRAME_ERR count (1 at
  1.0 ns).
- The ``range`` run trips two of the RTL's own assertions, the angle unit's
  result check at L = 0 and the report buffer's write range at 19 subbands,
  so it fails in the simulator. ``make ports`` accepts it only when these two
  are its only failures. Other values out of range (L = 1 and 5 to 7, 20 to
  31 subbands, more than 288 PRBs) were not run.
- The four-lane build ran ``intake`` and ``gridend`` only, at 1.176 ns.
- ``make ports`` is not part of ``make test``.
