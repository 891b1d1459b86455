release-1.3: power and area recovery of the two-grade layout
=============================================================

Release 1.3 is commit 1579a18. Its design files (RTL, constraints, flow
and sign-off configurations) are those of commit 7f9e110; the commits
between them add the sign-off record, documents, run records, excerpts and
the routed picture. Against release 1.2 it changes synthesis (``FAx1``
allowed with its delay counted 1.4 times, and latencies on the clock gates'
clock pins), the threshold of the 23 clock gates that ports enable, the
scan order, the hold repair after global routing and one line of beam
selection's RTL (runs/recovery-02.rst, runs/hold-01.rst). The build, run
release-07, was a clean clone of 7f9e110 beside an empty build folder on
this machine (15 threads; the flow pinned at 8, synthesis and the views at
4), fast-forwarded to 1579a18 before the release runs, which rebuilt
nothing. Times are wall-clock times from the machine's clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Commit
     - Time
     - Result
   * - synthesis and layout
     - ``make final`` in the clean clone
     - 7f9e110
     - 5 min 8 s
     - the flow's final report: +1.8 ps of setup at 1 GHz
   * - slack at 1 GHz
     - ``signoff run signoff/ouidah_csi_1ghz.toml --only slack``
     - 7f9e110
     - about 6 min
     - +11.1 ps of setup at SS, +8.3 ps of hold at FF
   * - views
     - ``make views``
     - 7f9e110
     - 4 min 21 s
     - written
   * - recording runs
     - ``make signoff-record`` (both levels, one after the other)
     - 7f9e110
     - 47 min 16 s
     - SIGNOFF PASS at both levels, 29 passed each; ``runs/signoff.csv``
       written and committed in d8d686f
   * - whole sign-off runs and power
     - ``make signoff`` (scan flush, four-state check, Vt share, clock
       gating, ``signoff run`` of each level, then the six power runs)
     - 7f9e110 with the record
     - 90 min 28 s in all (63 min to the end of both levels' runs),
       beside a local CI run
     - 16 chains pass; XCHECK PASS; SLVT 17.4%; SIGNOFF PASS at both
       levels, 30 passed each, record compared; power ratios pass at both
       grades
   * - release runs
     - ``signoff run signoff/ouidah_csi.toml --release``, then
       ``signoff run signoff/ouidah_csi_1ghz.toml --release``
     - 1579a18
     - 56 min 34 s for both (27 min 13 s and 29 min 21 s)
     - SIGNOFF PASS at both levels, 30 passed each, record compared,
       nothing open (``runs/excerpts/release-1.3_release.txt``)
   * - view read-back
     - ``make views-readback views-readback-bad views-readback-1ghz``
     - 1579a18, on 7f9e110's views
     - 1 min 8 s
     - passed; the three damaged copies failed; the netlist under the
       delivered SDC reads +185.65 ps of setup at SS at 850 MHz, +9.65 ps
       at 1 GHz, and +8.38 ps of hold at FF at both
   * - clock plan
     - ``make clock-plan`` on the views' netlist
     - b1f7fd2, on 7f9e110's views
     - under 1 min
     - fails, as the aims are missed: 9 to 11 cells from the ``clk`` port
       to a register, one ``BUFx8`` between the root buffer and both
       branches, 61 single-load buffers on ``clk``

Changes against release 1.2
---------------------------

On the same outline, pins and frozen check:

- Synthesis allows the full adder ``FAx1`` again with its delay counted 1.4
  times, so adders stay where sums have time: 61,837 cells against 68,831
  (runs/recovery-02.rst).
- The 23 clock gates that input ports enable in the same cycle take the
  SLVT twin, whose enable setup is about 25 ps shorter.
- The scan stitch keeps a late flop inside its clock group, and the hold
  repair after global routing pads only ends under 12 ps: 306 hold cells
  against 1,225 (runs/hold-01.rst).
- Beam selection's idle compare lane is 0, so that the power read stays
  inside its array (synthesis warning SV-276, commit 5ec8e3f). Every read
  that the warning names has its reason and an assertion beside it, which
  every bench run checks (commit 9ca2835, simulation only).
- Run ``gridmeet`` places an occasion's first beat against a grid write's
  decision in 12 phases at both grades' periods (``make gridmeet``, in
  ``make test``).
- Design review of the changes: DR-40 to DR-45 (doc/design_review.rst).

Figures
-------

From the recording runs of release-07, against releases 1.1 (release-05)
and 1.2 (release-06). Power is the standard cells' at TT on the full-load
workload at each grade's clock; the SRAMs are shown apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, 850 MHz
     - 1.2, 850 MHz
     - 1.2, 1 GHz
     - 1.3, 850 MHz
     - 1.3, 1 GHz
   * - setup at SS, func
     - +34.2 ps
     - +181.6 ps
     - +5.6 ps
     - +187.1 ps
     - +11.1 ps
   * - hold at FF, func and shift
     - +10.2 ps
     - +9.0 ps
     - +9.0 ps
     - +8.3 ps
     - +8.3 ps
   * - shift setup at SS
     - +4.80 ns
     - +4.76 ns
     - +4.76 ns
     - +4.71 ns
     - +4.71 ns
   * - cells at synthesis
     - 61,131
     - 68,831
     - same
     - 61,837
     - same
   * - routed cells without taps and fill
     - 68,966
     - 77,374
     - same
     - 69,298
     - same
   * - of them hold cells
     - 
     - 1,225
     - same
     - 306
     - same
   * - of them clock buffers
     - 1,580
     - 1,486
     - same
     - 1,443
     - same
   * - standard-cell area
     - 
     - 13,364 um2
     - same
     - 12,332 um2
     - same
   * - full-load power: clock
     - 2.360 mW
     - 2.753 mW
     - 3.217 mW
     - 2.344 mW
     - 2.740 mW
   * - registers
     - 4.111 mW
     - 4.088 mW
     - 4.803 mW
     - 4.058 mW
     - 4.768 mW
   * - logic
     - 6.773 mW
     - 8.321 mW
     - 9.761 mW
     - 6.861 mW
     - 8.044 mW
   * - standard cells in all
     - 13.243 mW
     - 15.161 mW
     - 17.781 mW
     - 13.262 mW
     - 15.552 mW
   * - SRAMs (estimate)
     - 44.75 mW
     - 44.76 mW
     - 52.46 mW
     - 44.78 mW
     - 52.48 mW
   * - clock mean insertion / skew at SS
     - 376.1 / 40.4 ps
     - 334.2 / 35.3 ps
     - same
     - 363.8 / 42.0 ps
     - same
   * - SLVT share
     - 9.3%
     - 14.2%
     - same
     - 17.4%
     - same
   * - IR drop, worse rail
     - 0.30%
     - 0.38%
     - 0.44%
     - 0.26%
     - 0.31%
   * - wire
     - 
     - 725,545 um
     - same
     - 689,454 um
     - same
   * - cells from the ``clk`` port to a register (``make clock-plan``)
     - 
     - 7 to 10
     - same
     - 9 to 11
     - same
   * - mutants caught, all / control draw
     - 28 of 30 / 85%
     - 28 of 30 / 85%
     - same
     - 28 of 30 / 85%
     - same

The standard cells' total is the sign-off power figure less the SRAMs'
(13.262 mW at 850 MHz). Earlier versions of this table gave 13.263 mW, the
sum of the three rounded parts.

Both power and cell aims of release 1.3 are met: full-load power is 12.5%
below release 1.2 at each grade (aims 13.95 and 16.36 mW) and the routed
cells 10.4% fewer (aim 73,505). The clock tree aims are not met: the mean
insertion at SS is 363.8 ps against the aim of 270 ps, and the tree is
deeper than release 1.2's (doc/floorplan.rst, Clock tree).

What limits the clock aims: the tree builder's tree of release-07 has one
level more than release-06's from the port to every ``clk`` register. A
``BUFx8`` (``clkbuf_leaf_0_clk``) stands between the root buffer and both
the branch gate and the ungated branch, where release-06 joins them to the
root buffer, and most units' gates sit behind four or five buffers below
the branch gate (three to five in release-06). Sixteen ``BUFx24`` cells
right behind a unit gate drive a single buffer. The planned trunk that was
to fix the levels above the gates (runs/recovery-02.rst, Clock tree) took
20 to 40 ps off the insertion, which would not reach 270 ps either, and
cost skew and buffers, so the three attempts (synthesis of the sums, the
clock tree, hold and repair) leave the clock aims open, and release 1.3
goes out with release-07's tree. ``make clock-plan`` fails on both
release-06's and release-07's final netlists. A later trial (t08,
runs/recovery-02.rst, Clock tree) took the extra ``BUFx8`` out after the
tree: 19 ps less insertion at global route, but 5 ps more spread and 4.7 ps
less setup at the intake slot gates, so it was not taken. With the branch
gate held at the core's centre (t11) the extra level went too, but the
mean insertion stayed at 392 ps at global route.

The whole runs' power step (standard cells at TT, each grade's clock):

.. list-table::
   :header-rows: 1

   * - Workload
     - 1.2, 850 MHz
     - 1.2, 1 GHz
     - 1.3, 850 MHz
     - 1.3, 1 GHz
   * - full
     - 15.161 mW
     - 17.781 mW
     - 13.262 mW
     - 15.552 mW
   * - partial
     - 5.435 mW (35.8%)
     - 6.341 mW (35.7%)
     - 4.842 mW (36.5%)
     - 5.648 mW (36.3%)
   * - idle
     - 0.772 mW (5.1%)
     - 0.852 mW (4.8%)
     - 0.728 mW (5.5%)
     - 0.803 mW (5.2%)

The ``rtl`` check passes at both levels with the note that 719 of its
50,911 compare points (the lanes' product bits, from
``g_lane[0].u_lane.imag_high[10]`` on) rest on 20,000 random cycles and are
not proved, against 718 of 50,910 in release 1.2. ``make equiv`` proves the
placed netlist equal to the RTL by the project's own job.

The sign-off mutant draws of release 1.3's RTL leave the same five
survivors as those of release 1.2 (two over all modules, three in the
control draw; doc/design_review.rst, Mutant survivors). Since release 1.2
the RTL changes beam selection's idle compare lane and adds assertions that
synthesis does not read (``git diff 4382986 7f9e110 -- rtl/``); none of the
five mutated lines is among them, and the reasons in the review were not
worked again.

Every target
------------

The README's targets at both grades, against releases 1.1 (release-05) and
1.2 (release-06). Release 1.3's figures are those of release-07's release
runs (their timing reports in ``build/signoff/NAME/timing``), which equal
its recording runs', and of ``make signoff``'s own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1, 850 MHz
     - 1.2, 850 MHz
     - 1.2, 1 GHz
     - 1.3, 850 MHz
     - 1.3, 1 GHz
   * - ``clk`` setup at SS, func
     - 1.176 ns / 1.000 ns
     - +34.2 ps
     - +181.6 ps
     - +5.6 ps
     - +187.1 ps
     - +11.1 ps (``u_angle.y[5]`` to ``u_angle.mag[10]``)
   * - ``clk`` hold at FF, func and shift
     - met
     - +10.2 ps
     - +9.0 ps
     - +9.0 ps
     - +8.3 ps
     - +8.3 ps
   * - ``hclk`` setup at SS, hold at FF
     - 2.5 ns
     - +721.8 ps, +15.4 ps
     - +631.5 ps, +11.8 ps
     - +631.5 ps, +11.8 ps
     - +714.4 ps, +13.1 ps
     - +714.4 ps, +13.1 ps
   * - worst bounded crossing or asynchronous path
     - one capturing period / 1.000 ns
     - met
     - +815.4 ps
     - +99.7 ps
     - +818.8 ps
     - +63.9 ps (``scan_in[6]`` to ``u_ahb.commit_data[107]``)
   * - scan shift setup at SS
     - 10 ns
     - +4.80 ns
     - +4.76 ns
     - +4.76 ns
     - +4.71 ns
     - +4.71 ns
   * - latency at full load
     - at most 85,000 cycles
     - 74,490 cycles
     - 74,490 cycles
     - 74,490 cycles
     - 74,490 cycles
     - 74,490 cycles
   * - intake, cycles per PRB x lanes
     - at most 546
     - 546
     - 546
     - 546
     - 546
     - 546
   * - die
     - at most 39,755 / 38,431 um2
     - 38,430 um2
     - 38,430 um2, frozen
     - same
     - 38,430 um2, frozen
     - same
   * - standard-cell area, utilization of the core
     -
     - 12,197 um2, 60.4%
     - 13,364 um2, 63.6%
     - same
     - 12,332 um2, 60.8%
     - same
   * - idle / full, partial / full
     - at most 15%, 55%
     - 4.0%, 35.2%
     - 5.1%, 35.8%
     - 4.8%, 35.7%
     - 5.5%, 36.5%
     - 5.2%, 36.3%
   * - flops behind clock gates
     - at least 90%
     - 99.4%
     - 99.4%
     - 99.4%
     - 99.4%
     - 99.4%
   * - DRC, router violations
     - none
     - 0, 0
     - 0, 0
     - same
     - 0, 0
     - same
   * - scan flush, four-state check
     - pass
     - pass
     - 16 chains; XCHECK PASS
     - same
     - 16 chains; XCHECK PASS
     - same

The README's port rows come from the per-endpoint tables of release-07's
release runs (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` of
each level), which give each endpoint's worst path and its start point.
An output's figure is that of its own check. An input's figure is the worst
endpoint whose worst path starts at that interface, and an endpoint whose
worst path starts elsewhere can hide a worse path from the input. At SS
every endpoint with less setup slack than the estimate or report figure
lies in the angle unit or the lanes, which neither stream's inputs reach,
so those two setup figures are the streams' worst. So is the AHB-Lite
inputs' figure at 850 MHz, where no ``hclk`` endpoint has less. At 1 GHz
some ``hclk`` endpoints have less, with scan inputs and synchronizers as
their start points. Of these only the grid-write error flag
(``u_ahb.grid_err``) can be reached from an AHB-Lite input
(``ahb_hwdata[2]`` clears it), and it keeps +724.1 ps, so the inputs' worst
lies between +724.1 and +741.6 ps. For hold at FF, 308
endpoints have less slack than +17.8 ps, intake and AHB-Lite registers
among them, so the README gives the inputs' hold as met (every path of the
block keeps +8.3 ps or more).

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, 850 MHz
     - Setup at SS, 1 GHz
     - Hold at FF, both grades
   * - ``est_*`` inputs
     - +188.4 ps (``est_prb[7]`` to an intake slot gate's enable)
     - +12.4 ps
     - +17.8 ps listed (``est_data[70]``)
   * - ``est_ready``
     - +417.2 ps
     - +241.2 ps
     - +114.2 ps
   * - ``rpt_ready``
     - +272.8 ps (to ``u_pack.read_ptr[0]``)
     - +96.8 ps
     - +28.0 ps listed
   * - ``rpt_*`` outputs
     - +357.0 ps (``rpt_data[25]``)
     - +181.0 ps
     - +69.0 ps (``rpt_data[57]``)
   * - ``ahb_*`` inputs
     - +741.6 ps (``ahb_haddr[12]``)
     - +741.6 ps listed, +724.1 ps at least
     - +22.6 ps listed (``ahb_hwdata[0]``)
   * - ``ahb_*`` outputs
     - +714.4 ps (``ahb_hrdata[20]``)
     - +714.4 ps
     - +79.3 ps (``ahb_hrdata[9]``)
   * - ``scan_out``
     - +436.3 ps
     - +330.7 ps
     - +51.7 ps (``scan_out[5]``)

The README's other rows that the table above does not hold, all from
release-07 (the release runs' checks unless the row says otherwise):

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
     - Source
   * - ``clk`` hold at SS, func and shift
     - +29.5 ps
     - +29.5 ps
     - ``slack``
   * - skew at port registers, ``clk`` at SS (limit)
     - 18.6 ps (58.8 ps)
     - 18.6 ps (50 ps)
     - ``clocks``
   * - scan chains
     - 16 of 1,038 or 1,039 flops, 3 lockup latches, every chain flushed
     - same netlist
     - ``make signoff`` (scan flush)
   * - outline
     - 247.968 x 154.980 um, 1.600:1, no change against the frozen start
       view
     - same
     - ``frozen``, the report's die figures
   * - signal pins by edge
     - 112 west, 68 east, 94 north, 37 south
     - same
     - ``make views-readback`` (abstract)
   * - layers
     - no net above M7, no wire on M8 or M9; supply pins on M8 and M9
     - same
     - ``routing``, read-back of the abstract
   * - IR drop, VDD and VSS
     - 0.26%, 0.26%
     - 0.31%, 0.31%
     - ``ir``
   * - slew, capacitance (limits 320 ps, 23.04 fF)
     - 0 pins over
     - 0 pins over
     - ``electrical``
   * - angle computation
     - 24 cycles
     - 24 cycles
     - RTL assertion, every bench run
   * - bench runs against the model; gate-level runs
     - 12 of 12; synthesized and final netlists pass from four start
       states
     - same
     - ``bench``, ``gatesim``
   * - LVS
     - 0 opens, 0 shorts, by traced connectivity
     - same
     - ``lvs``
   * - four-state check
     - 8 of 8 control outputs known after reset
     - same RTL
     - ``make signoff`` (XCHECK PASS)
   * - coverage, lines and branches
     - 98.5%, 98.0%
     - same
     - ``coverage``
   * - mutants caught, all and control draws
     - 93.3%, 85%
     - same
     - ``mutants``

The ``hclk`` setup figure of the tables above, +714.4 ps, is the AHB-Lite
output path. The worst ``hclk`` register endpoint keeps +741.6 ps.

The starting utilization is that of release-07's synthesized netlist in
the frozen core: ``scripts/utilization.py`` on ``build/synth/ouidah_csi.v``
and the floorplan DEF gives 10,256.4 um2 of standard cells and 9,831.4 um2
of SRAMs in 36,708.0 um2, 54.7%. The outline was sized at 54% at RTL
freeze (lanes-01) and has been frozen since.

Cells by kind (``make cell-kinds`` in release-07's build):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2, synthesis
     - Release 1.2, routed
     - Release 1.3, synthesis
     - Release 1.3, routed
   * - flops
     - 16,611
     - 16,611
     - 16,611
     - 16,611
   * - clock gates
     - 299
     - 299
     - 299
     - 299
   * - lockup latches
     - 0
     - 3
     - 0
     - 3
   * - inverters
     - 7,574
     - 9,799
     - 9,314
     - 11,428
   * - buffers
     - 254
     - 5,433
     - 184
     - 4,521
   * - delay cells
     - 0
     - 341
     - 0
     - 331
   * - other logic
     - 44,091
     - 44,883
     - 35,427
     - 36,100
   * - of the buffers, inverters and delay cells: clock tree, hold, repair
     -
     - 1,493, 1,225, 5,443
     -
     - 1,450, 306, 5,587
   * - all without physical cells and SRAMs
     - 68,831
     - 77,374
     - 61,837
     - 69,298

The logic fell by 8,664 cells at synthesis with ``FAx1`` allowed, while the
inverters rose by 1,740; 1,450 inverters of release 1.3's netlist stand
between two full adders, whose outputs the kit gives inverted. Hold cells fell from 1,225 to 306
(runs/hold-01.rst).

Weaknesses against release 1.2
------------------------------

Found in release-07's sign-off runs and the read-back of its views
(doc/integration.rst gives the figures):

- The deeper ``clk`` tree moves the block's clock later: the mean arrival
  at SS is 363.8 ps against 334.2 ps, the registers on port paths lie
  within 18.6 ps of it against 13.7 ps, and the timing models' ``clk``
  insertion range moved about 60 ps later.
- The tightest bounded path at 1 GHz, from a scan input whose chain starts
  among the ``hclk`` registers into ``hclk``, keeps +63.9 ps at SS
  (``scan_in[6]``) against +99.7 ps in release-06 (``scan_in[4]``). The
  ``clk`` reference register's later arrival takes most of the difference.
- For the first time an output arrived earlier on its late edge in the
  written model than in the netlist (``est_ready`` at SS, 0.06 ps), which
  is unsafe for setup. The late arcs of the delivered SS model moved 0.1 ps
  to cover it, and the read-back's least margins are 0.04 ps at SS on both
  edges.
- Hold at FF is +8.3 ps against +9.0 ps.
- The ``hclk`` budgets of the delivered SDC count from a reset
  synchronizer's first stage (``u_ahb.u_core_reset_sync.stage_1``), the
  register nearest the mean arrival; only its clock pin is used.

Integration figures against release 1.2
---------------------------------------

The integration notes give release-07's figures alone. Against release-06
(release 1.2), and release-05 (release 1.1) where the notes gave it:

- Static drop, worse rail: 0.26% at 850 MHz and 0.31% at 1 GHz, VDD worst
  at the SRAM of bank 1 and VSS at ``clkbuf_leaf_6_clk``. In release-06
  both rails were worst at one clock buffer between the SRAMs of banks 0 and
  1, with 0.378% on VDD at 850 MHz and 0.444% at 1 GHz.
- Mean clock arrivals at the registers: ``clk`` 363.8 ps at SS and 222.0 ps
  at FF (release-06: 334.2 and 197.1 ps), ``hclk`` 214.5 and 133.9 ps
  (229.5 and 144.7 ps). The registers on port paths lie within 18.6 ps of
  the mean at SS (13.7 ps), and the skew over all ``clk`` registers is
  42.0 ps (35.3 ps).
- Insertion range of the timing models, without derates, for ``clk`` at SS
  and FF and ``hclk`` at SS and FF: 292 to 411, 179 to 245, 187 to 231 and
  120 to 151 ps (release-06: 229 to 346, 140 to 209, 194 to 248 and 124 to
  159 ps; release-05: 240 to 384, 134 to 215, 222 to 274 and 128 to
  153 ps).
- The SRAM clock pins come 23.5 to 37.0 ps ahead of the registers' mean at
  FF (release-06: 32 to 43 ps, release-05: 33 to 52 ps). The models' range
  of release-06 held most clock gates. That of release-07 holds 25 of the
  291 gates on ``clk``.
- The branch gate's clock pin is 75.4 ps from the port at SS, behind the
  root buffer and ``clkbuf_leaf_0_clk`` (release-06: 57.7 ps behind the
  root buffer alone, release-05: 25.7 ps on the port's own net). The
  models' range does not reach it in any of the three. The AHB commit gate
  is 110.8 ps from the ``hclk`` port (117.6 ps).
- The SRAMs' idle power, 31.2 mW at 850 MHz and 36.5 mW at 1 GHz, is the
  same as in release-06.
- Output margins of the delivered models: the early arcs moved 0.3 ps at SS
  and 0.2 ps at FF and the late arcs 0.1 ps at SS (release-06: early arcs
  2.3 and 2.4 ps, late arcs not moved). The read-back's least margins are
  0.04 ps early and 0.04 ps late at SS, 0.05 and 0.12 ps at FF (release-06:
  0.07 and 0.57 ps at SS, 0.02 and 0.40 ps at FF). Without the derates the
  outputs read up to 30.9 and 28.5 ps at SS and 17.8 and 17.0 ps at FF
  (release-06: 36.5, 30.7, 19.3 and 17.5 ps).
- The read-back's setup at SS lies 1.44 ps below sign-off's and its hold at
  FF 0.06 ps above, at both grades (release-06: 0.16 ps below and 1.0 ps
  above, with +181.42 against +181.58 ps at 850 MHz, +5.42 against
  +5.58 ps at 1 GHz, and +10.00 against +8.99 ps of hold).
- The scan inputs whose chains start among the ``hclk`` registers are
  ``scan_in[6]``, ``scan_in[14]`` and ``scan_in[15]`` (release-06:
  ``scan_in[4]``, ``scan_in[13]`` and ``scan_in[15]``, release-05:
  ``scan_in[15]``). The read-back puts the ``clk`` reference register's
  arrival at 414.4 ps at SS (378.9 ps), which takes most of the bounded
  path's fall from +99.7 to +63.9 ps at 1 GHz.
