Design review
=============

The plan was reviewed by reading before design work, in three passes:
ordinary operation; limits, errors and mode changes; budgets. A second set of
cases against the plan and the requirements followed. Each finding below names its failing case, its
severity, the fix that went into the specification, and the test or run that
shows the fix. The state column says whether that test or run has passed on
the current design. "passed (bench)" means that all twelve testbench runs
passed in the sign-off command's bench check of run release-08; runs named
like place-01 are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - The register file holds one matrix, so quantizing after all 19
       projections loses the subband eigenvectors; subband phases need the
       wideband strongest coefficient.
     - high
     - Wideband projection, sweeps and quantization first; each subband
       quantized straight into the report buffer.
     - bench runs full, partial (rank 2 and rank 1)
     - passed (bench)
   * - DR-02
     - At a round boundary an overlapped angle reads pivots that the
       previous update is still writing (L = 2; 2L = 6 at three lanes).
     - high
     - An angle starts only after every update that writes its pivots is
       written back; rounds ordered to avoid the previous round's last
       pair; the latency formula counts the waits.
     - RTL assertion on pivot reads; bench runs at L = 2, 3, 4
     - passed (bench)
   * - DR-03
     - A grid-table reload meets an occasion's beam-power reads on the
       single-port SRAM.
     - high
     - Writes refused with ERROR while the table is in use; the core decides
       between a write and a first beat in one cycle.
     - bench run gridwrite
     - passed (bench)
   * - DR-04
     - A reset of one domain alone leaves a crossing half done, and the
       command is replayed after the reset.
     - high
     - Both halves of every crossing held in reset while either domain is;
       ERROR for core-side accesses during core reset; reset lengths count
       the other clock's synchronizer cycles.
     - bench runs resets, minreset
     - passed (bench)
   * - DR-05
     - A stalled report stream either loses beats or moves the latency, and
       ``rpt_ready`` would reach the engine's enables.
     - medium
     - A report buffer of a whole report before the port; latency measured
       to the rise of ``rpt_valid``.
     - bench run stalls
     - passed (bench)
   * - DR-06
     - After a core reset alone the intake takes a mid-occasion beat as an
       occasion's start.
     - high
     - Beats dropped until port 0 of the configured first PRB.
     - bench run resets
     - passed (bench)
   * - DR-07
     - Flops behind closed clock gates miss a synchronous reset and keep
       random values.
     - high
     - Reset ORed into the enable of every clock gate whose flops have a
       reset value.
     - bench run minreset from a random start; sign-off gate simulation
       from random starts
     - passed (bench; gate simulation from three random starts and all ones, signoff-01)
   * - DR-08
     - Unflipped SRAMs put clock and address pins 78 to 84 um from the
       logic, breaking clock slew and adding delay to the 55 ps hold.
     - high
     - Macros flipped so clock, enable and address face the logic.
     - placed and routed timing and clock slew at the SRAM pins
     - passed (signoff-01: clock-pin slew 31.6 ps, no hold buffer on an SRAM input)
   * - DR-09
     - The angle unit as first described needs 35 cycles against 26.
     - high
     - Phase factor from a second datapath replaying pass 1; three passes of
       16 iterations at three a cycle.
     - RTL assertion of the fixed angle latency; angle paths in the placed
       timing report
     - assertion passed; placed angle paths +22 ps (place-01)
   * - DR-10
     - Choosing LANES on the synthesized cell count overshoots 50,000
       placed cells.
     - medium
     - LANES set on the placed count with scan and repair.
     - cell counts at synthesis and placement
     - passed (lanes-01: three lanes, 71,237 placed cells against 75,857 at
       four)
   * - DR-11
     - The first outline estimate gave 55.4% utilization, not 54%.
     - low
     - Outline computed by script from the synthesized netlist.
     - utilization script at the floorplan
     - passed (place-01, 53.95%)
   * - DR-12
     - SRAM timing taken without the 10% derate on its typical-only view.
     - medium
     - 240 ps clock-to-output and 55 ps setup and hold in every budget:
       the constraints of both grades and of shift mode derate the macro's
       delay arcs (``-cell_delay``) and its setup and hold checks
       (``-cell_check``) by 10%.
     - sign-off timing paths at the 966 SRAM input pins, both grades and
       modes
     - passed (release-08: hold +18.1 ps at FF against a 55.0 ps library
       hold time, setup +333.5 ps at SS at 850 MHz and +157.5 ps at 1 GHz)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-13
     - Rank 2: a subband whose stronger eigenvector follows the second
       wideband layer is quantized against the first layer's strongest
       coefficient; the model followed the same plan, so bit-exact tests
       passed.
     - high
     - Each subband's two eigenvectors are assigned to layers by their
       overlap with the kept wideband eigenvectors, in model and RTL.
     - model test of the assignment; bench run layerswap
     - passed (model test, bench)
   * - DR-14
     - The next occasion's report overwrites a report that the encoder has
       not finished reading.
     - high
     - The first beat of an occasion is held off until the previous
       report's last beat is taken.
     - bench run stalls
     - passed (bench)
   * - DR-15
     - After a core reset the intake looks for the first PRB in a cleared
       configuration copy and never finds it when ``first_prb`` is not 0.
     - high
     - The core takes a configuration copy after every reset and before each
       occasion, and ``est_ready`` stays low until it holds one.
     - bench run resets with ``first_prb`` 24
     - passed (bench)
   * - DR-16
     - A grid write answered OKAY from the fabric's delayed view of the
       busy flag reaches a table already in use.
     - high
     - The core alone decides between a write and a first beat; the bus
       waits for its answer.
     - bench run gridwrite
     - passed (bench)
   * - DR-17
     - A core reset during a report joins its remaining beats to the next
       report at the encoder.
     - medium
     - ``rpt_first`` marks each report's first beat; the encoder drops an
       unfinished report when it sees it.
     - bench run resets
     - passed (bench)
   * - DR-18
     - A fabric reset clears crossing data while the core is capturing it,
       so the core stores a torn word.
     - high
     - Crossing data in holding registers without reset, loaded only when a
       request is launched; only request and acknowledge are reset.
     - bench run minreset, reset in each cycle of a crossing
     - passed (bench)

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Case
     - Severity
     - Change
     - Test or run
     - State
   * - DR-19
     - One subband's read-modify-write keeps its bank busy in every cycle
       (68 reads and 68 writes in the 136 cycles of a PRB), so the wideband
       sum cannot share the banks during intake as the plan had it.
     - medium
     - The wideband covariance is formed after the last beat as the rounded
       sum of the subband covariances, at a fixed cost of a few hundred
       cycles in the latency.
     - bench runs full and partial, latency against the formula
     - passed (bench)

Lane-count review
-----------------

The change from four lanes to a ``LANES`` parameter built at three was
reviewed against the requirements and the plan alone, by cases worked step
by step.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-20
     - 4x2, L = 4, three lanes: if the first projection pass formed C over
       every column before the second pass, its results would overwrite Y
       entries that beam 3 still reads.
     - high
     - None needed in the RTL, which forms all of Y first and then C column
       by column with the passes innermost. The plan now gives where Y and C
       sit and the order, with column 4 worked through.
     - assertion ``a_y_unspent`` in every run; bench run full at three lanes
     - passed (bench)
   * - DR-21
     - Beam 3 lies in rows 6 and 7, owned by lanes 0 and 1, so "each lane
       holds one chosen beam" left the second pass's length open.
     - medium
     - The plan states that in the second pass lane t alone computes beam 3
       of polarization t, in as many cycles as the first pass, as the
       formula counts.
     - bench latency against the formula, every run
     - passed (bench)
   * - DR-22
     - Three lanes, L = 4: an update starts 27 cycles after the previous
       one, whose third row group writes late, so a read of entry {1,7}
       could be stale depending on the term order.
     - medium
     - The plan states the term order (A, then V) and the margin of 8
       cycles between the last A write and the next update's first read.
     - assertion ``a_update_order`` in every run; fails on a copy that puts V
       first in every other update
     - passed (bench)
   * - DR-23
     - At three lanes every lane operand selects among four antennas and two
       entries, on the path that the requirements name as critical.
     - medium
     - Trial synthesis and layout at three lanes measured: the worst paths
       lie in the banks' write data and the angle unit, not the operand
       select.
     - lanes-01 (synthesis estimate +1 ps, routed +14.7 ps in the flow);
       whole sign-off run release-04
     - passed (release-04, setup +24.9 ps at SS)
   * - DR-24
     - A longer occasion at three lanes spreads the same work over more
       cycles, so idle power can pass 15% of full load, and the power runs'
       period was not defined.
     - medium
     - The plan defines the workloads and the period (102,000 cycles). Idle
       clock power was cut at its cause by a gate above the 128
       register-file entry gates.
     - power check on the three workloads
     - passed (14.0%, power-02 on release-04)
   * - DR-25
     - "An entry can span two cycles": at three lanes every entry does.
     - low
     - Wording corrected, with the 3+1, 2+2, 1+3 pattern.
     - n/a
     - fixed in the plan

Branch gate review
------------------

The core branch clock gate of release 1.1 changed the clock architecture, so
it was reviewed in the same way, from the requirements, the plan and the
gating plan alone. The plan then had five branch gates, one for each group
of units, each enabled in its own phases. The review worked the first cycle
of an occasion, grid writes with the core idle and with the table in use,
each reset alone and both together (also in mid-phase and ending while a
branch is stopped), scan shift and capture, the share of gated registers,
the configuration copy, a framing error, a stalled report, and the enables'
timing at SS and FF. It found the five faults below. The cases not listed
did not fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-26
     - Registers of two branches share no clock path below the branch
       gates, so a path between them, such as a bank read into a lane
       operand or a lane result into the banks, carries the 5% derate on
       about 200 ps of clock at each end (20 to 25 ps of setup), more than
       the closure margin.
     - high
     - One branch gate for all the core's units, so that paths between
       units keep their shared clock path. Only paths from the ungated part
       (intake, sequencer) into the branch cross it.
     - sign-off slack check on the layout with one gate
     - passed (gate2 and release-05, slack 36 of 36; setup +34.2 ps)
   * - DR-27
     - "Every register is at rest when its branch stops" does not follow
       from the done pulses: a value held across a stop, or a pipeline
       flag that settles after the last state change, can be due a write
       while the branch is stopped, and a comparison of outputs alone sees
       it only when it reaches a port.
     - medium
     - The rule is now that no register behind the gate may be due a
       write while it is stopped. The branch runs through COPY and four
       cycles into IDLE. The gating check compares the 70 ungated registers
       of the branch in every cycle and checks every unit gate behind it.
     - ``make gating-check``; it failed on the enable without COPY and
       the settling cycles (a bank pipeline flag), and on the register
       file's read gates, which are enabled between occasions (left out
       with their reason)
     - passed (12 of 12 runs, commits 4f13bbe and 4382986)
   * - DR-28
     - The plan did not say on which edge the state enters INTAKE. If it
       came one edge after the first beat, the lanes' first capture would
       be lost.
     - low
     - Stated: INTAKE is taken on the first beat's edge, from the same
       condition as the intake's, and nothing behind the gate is written
       on that edge.
     - ``make gating-check`` (unit gates checked on every edge)
     - passed (commit 4382986)
   * - DR-29
     - The plan did not place the configuration copy and the table-in-use
       flag, which change while every branch is stopped.
     - low
     - Listed in the ungated part: both are in the sequencer, the framing
       flag in the intake.
     - bench runs gridwrite and resets under the gating check
     - passed (commit 4382986)
   * - DR-30
     - The gating check compares ``scan_out``, which has no defined value
       while ``scan_en`` is low.
     - low
     - None needed: the RTL ties ``scan_out`` low, since the chains are
       stitched in layout, so it is equal in both builds.
     - n/a
     - no change

Mutant survivors
----------------

The sign-off mutant draw of the RTL of releases 1.1 and 1.2 (commit
4382986) leaves two survivors in the draw over all modules and three in the
control draw. We worked each one from the RTL. None can change a port for a
configuration within the ranges of the plan, so the bench has no test for
them. Each mutant was also applied to a copy of the RTL and passed the
twelve bench runs and one run of every layout, L and rank. A copy that held
each mutant's register beside the clean one, with an assertion that the two
agree wherever the value is read, passed the same runs, and failed once each
assertion was moved off its read point. These copies and the sweep of
configurations were scratch builds and are not kept in the repository.

The draws of run release-08 (the RTL of commit 4a76de6, both levels) catch
28 of 30 mutants over all modules and 17 of 20 in the control draw, and
leave the same five survivors. The RTL changes since commit 4382986 touch
none of the lines that the five mutate, so their reasons below were not
worked again. A first draw of release-08 with the cases of the new
covariance also left an inverted read of bit 31 of the register file's
V(0,5). The extremes run now has an occasion that fails with it at three
and four lanes, and the draws above catch it (run mutant-01).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no test catches it
   * - ``u_opsel.g_lane[1].next_last`` stuck at 1
     - The last flag only sets when a lane loads its result register and
       pulses ``result_valid``. Products and sums do not use it, so lane 1
       also loads each partial sum, but in every cycle with the clean
       ``result_valid`` high both registers were loaded from the same sum.
       Intake terms carry last at 1 already. The eigen engine writes a lane
       result only with ``result_valid`` high (assertion ``a_lane_result``),
       and the beam selection takes y, p[b,0] and the group powers in the
       result cycle. Only the compare reads later, lane 1 two cycles after
       the result of a pass's last P term. The next pass loads for 3 or 6
       cycles, so its first partial sum reaches lane 1 four cycles after
       that result, and after the last pass the drain adds 16 cycles.
   * - Bit 0 of ``beam`` inverted at ``int'(beam) - lanes`` in
       ``u_regfile.index_map``
     - The mutated subtraction is the copy for matrix index 4. ``beam_row``
       takes that arm only for beam 3, and ``beam = 4 - L`` in two bits is
       3 only for L = 1. L must be 2 to 4, and other values give an
       undefined report, so no valid configuration reaches it. At L = 1 the
       block gives no report at all, with or without the mutant.
   * - ``odd_history[1]`` stuck at 0 in ``pair_clash``
     - At three lanes ``odd_late`` holds only with ``held_lanes`` at 2,
       which needs entries issued in both of the two cycles before. An even
       entry can issue only with ``odd_pending`` low, so the entry one cycle
       back was an odd entry and the one two cycles back its even entry.
       ``odd_history[1]`` is therefore 0 in every cycle in which it decides
       an issue.
   * - ``state == S_REF`` inverted in ``threshold_load``
     - The threshold is read in ``S_LEVEL``, right after ``S_THRESH`` loads
       it, and in ``S_COEF`` from count 9. The mutant loads it at count 6
       of ``S_COEF`` instead of ``S_REF``. ``top`` changes only in
       ``S_POWER`` and at count 5 of ``S_REF``, so that load writes the
       same value before the first read. The other extra loads are
       overwritten before a read or repeat the value held.
   * - ``copy_word_end`` stuck at 1 for ``sel_q1``
     - ``sel_q1`` then takes the ``best_group`` bits at every copy read, not
       only at the second word of each chosen beam. ``best_group`` changes
       only during the grid scan, which ends before the drain, so every
       load writes the same value. The quantizer reads ``sel_q1`` only for
       the header beat, after the wideband sweeps. At 8 ports the flag is
       1 anyway.

1 GHz timing plan review
------------------------

The 1 GHz grade of release 1.2 changed the timing plan, though not the
RTL, so it was reviewed from the requirements, the plan and the timing plan
alone. The timing plan was that of the plan's Speed grades section:
synthesis at top effort with ``FAx1`` barred, an LVT clock tree, the 1 GHz
constraints, a hold exception in scan shift, the frozen outline and the
reset lengths of both grades. The review worked the first and last cycle of
each CORDIC pass, a rotation update that reads an entry its predecessor
writes, saturation at the extremes of each width, a core reset and a fabric
reset in mid-occasion at the new lengths, the branch gate's first cycle of
an occasion, scan shift through the constraints' new exception, the
crossings at a bound of 1.0 ns, the SRAM clocks and read path, and the power
workloads at 1 GHz. It confirmed that the RTL is that of commit 4382986, so
the angle unit, the rotation updates and the saturation points are those
that the 850 MHz grade signs off, and that every path of the 1 GHz
constraints is timed by the 850 MHz ones too. The branch gate's enable has
about 680 ps at 1 GHz (754 ps at 850 MHz). The reset derivation holds with
0.29 ns to spare for ``rst_n`` at 1 GHz after skew and jitter. It found the
faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-31
     - A capture cycle with both clocks pulsed from one tester clock has
       paths from ``hclk`` registers to ``clk`` registers (``mem_wdata``,
       the request synchronizer's first stage) that need about 70 ps of
       hold at FF. Functional mode treats them as asynchronous and the
       shift exception leaves them out, so no mode times them.
     - high
     - The block is signed off in func and shift only. The integration
       notes now require the test program to pulse one clock per capture
       cycle, or to mask captures at the crossing registers; capture
       timing is not signed off here.
     - none in sign-off; a requirement on the test program
     - open, stated in the integration notes and the README
   * - DR-32
     - The floorplan check no longer compares the starting utilization
       with 54%; the 1 GHz netlist starts at 57.2% in the frozen core.
     - none
     - None needed: the outline stays release 1.1's, and the netlist's
       utilization in it is recorded, not used to resize it. The check
       holds the die and core to the frozen values and fails on the
       outline of release 1.0.
     - ``make check-floorplan``, ``make check-floorplan-bad``
     - recorded (57.2%, release-06)
   * - DR-33
     - A build from a checkout that holds uncommitted RTL does not build
       the frozen RTL.
     - medium
     - The release is built from a clean clone, and its record gives
       ``git diff 4382986`` of ``rtl/`` as empty.
     - release-06
     - passed
   * - DR-34
     - The interface gave a slice-3 grid write exactly 6 ``hclk`` cycles
       (7 for ERROR) at 850 MHz for any phase. That holds only while the
       request's and the answer's crossing delays together stay below
       0.296 ns at 850 MHz (1.0 ns at 1 GHz). In release-06 they take
       0.208 and 0.202 ns at SS, 0.410 ns together, so at 850 MHz and SS
       about one phase in ten ends one ``hclk`` cycle later.
     - medium
     - The interface gives both grades with the condition: at 1 GHz 6 and
       7 cycles; at 850 MHz 6 or 7 (7 or 8 for ERROR) at SS with the
       release-06 delays, and up to two cycles more for a layout that
       only meets the bounds.
     - sign-off timing of the handshake paths (release-06); the bench,
       without delays, sees 6 and 7 at both periods
     - stated; the 850 MHz length was wrong in release 1.1 too
   * - DR-35
     - "The same function cycle for cycle" does not hold in core cycles
       where a request crosses to ``hclk``: the configuration copy, grid
       decisions and BUSY follow the ratio of the clocks.
     - low
     - The plan's Speed grades section says so.
     - bench at both periods (all 12 runs pass)
     - stated
   * - DR-36
     - The floorplan and integration notes gave release 1.1's clock
       figures and the 850 MHz bounds only.
     - low
     - Updated from release-06 for both grades.
     - documents
     - done
   * - DR-37
     - The shift exception's comment put the hold delay that those paths
       need at about 200 ps and said that every register is a scan flop.
     - low
     - Corrected: about 80 ps at FF, and flops; clock gates, lockup
       latches and SRAM pins keep every check.
     - n/a
     - done (5c7d4f9)
   * - DR-38
     - The 1 GHz limits count 4.7 mW for each active SRAM, where 4 mW
       scaled to 1 GHz is 4.706 mW.
     - low
     - None in the project: the figure is the specification's. The drop
       is 0.44% against 2% at 1 GHz (release-06), so the rounding changes
       no verdict.
     - sign-off ir check
     - listed
   * - DR-39
     - The reset table gave the ``hresetn`` margin of the 20 ns rule at
       1 GHz as 5 ``hclk`` cycles; 15.0 ns is 6.
     - low
     - Corrected.
     - n/a
     - done

Release 1.3 review
------------------

Release 1.3 changed synthesis, the scan order, the repair after global
routing and the threshold of the clock gates that ports enable, and one
line of beam selection's RTL. It was reviewed from the requirements, the
plan and the change alone. The review worked the branch gate's first cycle
of an occasion and its last cycle before IDLE, a reset in mid-occasion at
both lanes counts, scan shift through the moved flops and the SLVT gates,
hold and the clock-gating hold check at FF across those gates, the SRAM
clock pins' early clocking, and the gating check with the branch gate held
open. It found that beam selection's ports keep every value and cycle: 12
bench runs of the release 1.2 and the release 1.3 RTL at three and four
lanes gave equal traces of the outputs and the core's ungated registers.
The SLVT gates' enable hold at FF is 7 ps tighter than the RVT gates', and
those gates are clocked about 53 ps before the registers' mean at FF, so
inputs with a least delay of 0 keep their hold. The scan order change keeps
every chain's end off a synchronizer's first stage, since the end swap and
the lockup latches come after it. It found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-40
     - Synthesis gave each clock gate's clock pin a latency of -100 ps and
       the branch gate's -250 ps, to build enables for the gates' early
       clock. gatesyn carries such a latency to every register and SRAM
       behind the gate and ends its estimate of the tree, so a path from a
       register behind the branch gate alone (``u_angle.group[4]``) to one
       behind a unit gate (``u_angle.z[17]``) got 150 ps more than the
       period, and enables launched behind a unit gate got no less.
     - high
     - Setup path margins on the gates' enable pins only (100 ps on the
       unit gates, 275 ps on the branch gate, 175 ps on the gates that
       ports enable in the same cycle) were trialled. They left the 16
       intake slot gates 17.5 ps short at global routing, where release
       1.3's synthesis met, so release 1.3 keeps its netlist, which the
       layout and sign-off time in full, and the margins wait for a layout
       that closes with them.
     - trials i3, i6 and i7 (runs/recovery-02.rst), run release-07
     - open
   * - DR-41
     - ``make gating-check`` names two product-stream registers that exist
       only at three lanes, so it cannot run at four lanes, and its runner
       has no lanes option: the check with the branch gate held open
       covers the three-lane build only.
     - low
     - After release 1.3: the runner takes ``--lanes`` and the trace
       holds each lane count's list of the branch's registers without a
       gate of their own (70 at three lanes, 72 at four), each compared
       with the registers that the synthesized netlist clocks from the
       branch gate alone. The three-lane traces are unchanged, byte for
       byte.
     - ``make gating-check`` and ``make gating-check LANES=4`` (12 of 12
       runs each), ``make gating-check-registers``,
       ``make gating-check-bad``
     - done
   * - DR-42
     - The comment on the global-route hold margin said that 12 ps keeps
       the flow's 10 ps margin after the losses of later steps, up to
       3.7 ps; an end padded to 12 ps can end at 8.3 ps.
     - low
     - None to the figure: sign-off's own margin is 0. The comment now
       says that a padded end can finish under the flow's margin, after
       release 1.3 (its build keeps the old comment). Later steps can take
       more than 3.7 ps: in run release-08 a scan hop without a hold cell,
       which kept 12.0 ps or more at the end of the repair after global
       routing (that stage's estimate), ends at +5.0 ps in the flow's
       final report.
     - hold-01 trial c1, run release-08 (+6.1 ps hold at FF at sign-off,
       on that scan hop)
     - done
   * - DR-43
     - The scan inputs' 40 ps hold margin at global routing rests on one
       layout; in release-03 ``scan_in[6]`` lost 46 ps between global
       routing and sign-off, which would end about 6 ps short under 40.
     - medium
     - Kept at 40 ps: release-03's loss came from a wire load that the
       estimate took at twice the extracted value, and runs c1 and
       release-07 pass sign-off hold at the scan inputs. Each release's
       sign-off hold check covers the scan inputs.
     - sign-off slack check of each run
     - listed
   * - DR-44
     - Beam selection read ``beam_power`` at lane 3 of 3 in every cycle
       without a comparison (synthesis warning SV-276). No output used it,
       but a simulation gave x there and a netlist any value.
     - medium
     - The idle compare lane is 0. The assertion beside the read now
       holds in every cycle. SV-276 still names the read, for count values
       4 to 7 that the counter never takes.
     - bench runs (assertion ``a_compare_lane_range``),
       ``make range-asserts-bad``
     - done
   * - DR-45
     - The locked run ``gridwrite`` passes on a grid table without the
       refusal of a write that meets a first beat: its sweep never places
       a beat in the decision cycle, and it writes the table's own data.
     - medium
     - Run ``gridmeet`` places a first beat at offsets -3 to +2 clk edges
       from the write's decision at two clock phases, at both grades'
       periods, with data that changes the report.
     - ``make gridmeet``, ``make gridmeet-bad`` (in ``make test``)
     - done
