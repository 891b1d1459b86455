hold-01: hold cells by cause
============================

Release-06 routes 1,225 hold cells: 1,137 from the repairs after the clock
tree and after global routing, and 88 delay cells that
``flow/port_repair.tcl`` puts on input ports. We sorted every one by the
path that it fixes, trialled a fix for the largest groups and kept three.
The re-run of release-06's settings and every trial ran in folders of their
own, at four threads, one layout run at a time.

Release-06's cells by cause
---------------------------

``make hold-groups`` (``flow/report_hold_groups.tcl``) loads a saved stage
with both modes' scenes, takes the worst hold path through each hold cell
(``hold*`` and ``port_hold*``) over the four scenes, and sorts it by start
and end. A scan hop ends at a scan input or a lockup latch; a clock group is
the clock gate behind a register's clock pin. Skew is the capture clock's
late arrival with the common-path credit, less the launch clock's early
arrival, derates included; for a port the launch is its arrival at the pin,
counted from the reference register.
Need is the delay that the path lacks without its hold cells for the flow's
10 ps margin. A cell is counted as caused by skew where its path would keep
the margin without hold cells at zero skew, and as spare where it keeps the
margin without them as it stands. The script ends with an error on a
report line that it cannot read; ``make hold-groups-bad`` shows its
parser failing on such a line.

Release-06's final layout with its SPEF (times in ps, skew, need and slack
are means over the group's cells):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Caused by skew
     - Spare
     - Skew
     - Need
     - Slack
   * - scan input port
     - 100
     - 7.06
     - 2
     - 3
     - 18.9
     - 40.4
     - 77.5
   * - other input port
     - 300
     - 23.58
     - 198
     - 75
     - 22.6
     - 12.4
     - 33.5
   * - output port
     - 7
     - 0.66
     - 7
     - 7
     - 27.7
     - -20.5
     - 56.2
   * - SRAM input
     - 4
     - 0.41
     - 0
     - 4
     - -14.5
     - -5.2
     - 34.3
   * - scan hop, same clock group
     - 16
     - 1.20
     - 16
     - 7
     - 13.8
     - 2.6
     - 31.5
   * - scan hop, other clock group
     - 604
     - 46.10
     - 604
     - 158
     - 22.0
     - 5.0
     - 42.8
   * - crossing between units
     - 100
     - 8.03
     - 100
     - 94
     - 22.9
     - -11.9
     - 43.0
   * - within a unit, other clock group
     - 90
     - 7.77
     - 90
     - 90
     - 23.0
     - -20.9
     - 52.8
   * - within a unit, same clock group
     - 4
     - 0.32
     - 3
     - 4
     - 15.7
     - -14.8
     - 48.4
   * - total
     - 1,225
     - 95.12
     - 1,020
     - 442
     -
     -
     -

Every cell has its tighter hold slack within 1 ps in both modes but one
(shift, on a scan input), so none serves shift alone. The crossings between
units are mostly ``u_intake`` to ``u_opsel`` (54 cells); the other
register groups are scan hops and paths between the clock gates of one
unit. By the stage that added them: 437 came from placement and the repair
after the tree, 700 from the repair after global routing and 88 from the
port padding.

We found three causes:

- Chain order. 759 of 16,595 shift hops crossed between clock groups. In
  release-06's placed chains 223 flops stand alone between flops of other
  groups, with a crossing on each side: the stitch moves a flop whose
  output leads a late path in front of the nearest flop of its clock
  domain, which is mostly in another group.
- The repair after global routing. It pads hold ends that already keep
  the margin. In release-06's log the worst end stood within 0.2 ps of the
  10 ps margin after 305 cells, and the repair went on to 702; 280 of the
  700 cells that stand at global routing sit on paths that keep the margin
  without them at that stage's own estimate.
- The clock paths of the input ports. A port's budget counts from a
  reference register's clock pin near the mean arrival, with a minimum
  input delay of 0. The hold check takes that pin's early arrival and the
  capturing register's late one, with the 5% derates on both and no credit
  for the part of the tree that they share. On ``est_data[94]`` in c1 at FF
  the derates alone are about 19 ps, and the capturing register behind its
  slot's gate arrives about 15 ps after the reference, before derates. 198
  of release-06's 300 cells on input ports would not be needed at zero
  skew. The scan inputs' 80 ps margin in ``flow/port_repair.tcl`` left 58
  to 95 ps of slack after routing, where their paths need about 40.

Trials
------

Each trial started from a copy of a release-06 database: ``3_2_place_iop``
for a change of the scan order (the stitch runs inside global placement),
``4_cts`` for a change of the repair after global routing only, since the
tree step is not changed. The re-run of release-06's settings from
``3_2_place_iop`` gave a ``5_1_grt.odb`` equal to release-06's byte for
byte, so it is the reference for both starts. Figures come from
``make hold-groups`` on ``5_1_grt`` with global-routing estimates, after
the port padding: hold cells, worst hold slack at FF (the same in func and
shift), and setup in func at SS against the 1 GHz clock.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Change
     - Hold cells
     - Area (um2)
     - On scan hops
     - Worst hold (ps)
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - base
     - 3_2_place_iop
     - release-06's settings
     - 1,225
     - 95.12
     - 619
     - 10.2
     - -19.5
     - -176.7
     - 35
   * - s1
     - 3_2_place_iop
     - late flops move only within their clock group
     - 747
     - 58.29
     - 173
     - 10.3
     - -7.8
     - -15.8
     - 6
   * - g1
     - 4_cts
     - repair after global routing in ``flow/port_repair.tcl``, setup
       then hold, stock options
     - 1,225
     - 95.34
     - 616
     - 10.2
     - -20.1
     - -124.1
     - 23
   * - g3
     - 4_cts
     - g1, hold only at ends under the margin (``-hold_missed_only``)
     - 708
     - 49.82
     - 336
     - 8.8
     - -22.7
     - -135.3
     - 22
   * - g4
     - 4_cts
     - g3, missed ends aimed 5 ps past the margin (``-hold_beyond 5``)
     - 709
     - 49.98
     - 335
     - 6.3
     - -21.0
     - -125.6
     - 21
   * - g5
     - 4_cts
     - g3 with a 14 ps margin at this stage
     - 867
     - 62.31
     - 476
     - 13.7
     - -21.4
     - -127.6
     - 22
   * - g6
     - 4_cts
     - g3 with a 12 ps margin at this stage
     - 776
     - 55.45
     - 393
     - 12.0
     - -21.7
     - -130.8
     - 22
   * - g7
     - 4_cts
     - g6 with the delay cells free
     - 746
     - 49.50
     - 373
     - 11.6
     - -21.1
     - -125.6
     - 21
   * - p1
     - 4_cts
     - scan-input margin 40 ps in place of 80
     - 1,182
     - 92.61
     - 619
     - 10.2
     - -19.5
     - -177.2
     - 35
   * - c1
     - 3_2_place_iop
     - s1, g7 and p1 together (the committed settings)
     - 496
     - 33.64
     - 102
     - 11.4
     - -8.9
     - -14.5
     - 3

Notes on the trials:

- s1: the stitch reported 400 crossings in place of 759 and moved 249 late
  flops in place of 299. The repair after the tree added 292 hold cells
  in place of 437. Part of the setup gain is the placement and tree that
  moved with the netlist; the tree's insertion moves by tens of ps between
  layouts (the clock tree notes of the floorplan document, Levels).
- g1 shows that the order of setup and hold repair is not the cause: the
  hold repair alone added 694 cells, 394 of them after the worst end had
  reached the margin.
- g3 and g4 lost: with nothing in hand, the detailed placement and routing
  steps after the repair took the worst end to 8.8 and 6.3 ps, a scan hop
  from ``u_seq`` to ``u_cov_banks`` across 60 ps of skew. ``-hold_beyond``
  helps only ends that miss. g5 to g7 aim higher at this stage instead;
  12 ps kept the worst end at 12.0 ps (g6) and 11.6 ps (g7).
- The repair trials lost 0.6 to 3.2 ps of worst setup against the base
  and gained in total slack and failing ends; the stock repair runs setup
  again after hold.
- p1: the scan inputs ended at 43 to 51 ps at this stage, and release-06's
  routed scan-input slacks came out between 22 ps under and 4 ps over this
  stage's estimate.

c1 to the final layout
----------------------

c1 went on through detailed routing (no violations), the final report and
the GDS in its own folder. ``make hold-groups`` ran on its final layout with
its SPEF, ``scripts/cell_kinds.py`` counted its cells, ``make scan-flush``
passed its 16 chains on its placed netlist, and sign-off ran on a copy of
a checkout with c1's files (``signoff run signoff/ouidah_csi_1ghz.toml
--only slack``, ``signoff run signoff/ouidah_csi.toml --only
slack,electrical,clocks,crossings,sdc`` and ``signoff run
signoff/ouidah_csi_1ghz.toml --only electrical,clocks,crossings,sdc``, each
into a folder of its own). Release-06's figures are those of its release
records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-06
     - c1
   * - hold cells, routed
     - 1,225
     - 496
   * - of them on scan hops
     - 620
     - 102
   * - hold cell area (um2)
     - 95.12
     - 33.64
   * - cells without physical cells and SRAMs
     - 77,374
     - 76,083
   * - flow's final report, worst setup at SS, 1 GHz (ps)
     - -0.2
     - +4.1
   * - flow's final report, worst hold at FF (ps)
     - +9.9
     - +11.1
   * - sign-off, setup at SS, 1 GHz (ps)
     - +5.6
     - +11.5
   * - sign-off, hold at FF, func and shift (ps)
     - +9.0
     - +10.1
   * - sign-off, setup at SS, 850 MHz (ps)
     - +181.6
     - +187.5
   * - sign-off, scan inputs' hold at FF, shift (ps)
     - not recorded
     - +42.6 to +77.3

c1's worst sign-off hold end is a scan hop in ``u_beam_sel``; the input
ports' worst is +18.8 ps (``est_data[94]``). Every check run on c1
passed: slack, electrical, clocks, crossings and sdc at both grades (the
1 GHz slack in its own run). The rest of sign-off was not run.

c1's routed cells by cause:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Caused by skew
     - Spare
     - Skew
     - Need
     - Slack
   * - scan input port
     - 79
     - 5.57
     - 0
     - 2
     - 24.5
     - 45.6
     - 49.1
   * - other input port
     - 297
     - 20.78
     - 199
     - 58
     - 25.0
     - 13.9
     - 34.1
   * - SRAM input
     - 3
     - 0.31
     - 0
     - 3
     - -38.2
     - -30.0
     - 58.7
   * - scan hop, same clock group
     - 19
     - 1.11
     - 19
     - 11
     - 8.3
     - -0.1
     - 26.5
   * - scan hop, other clock group
     - 83
     - 4.94
     - 83
     - 9
     - 18.2
     - 4.0
     - 23.8
   * - crossing between units
     - 3
     - 0.19
     - 3
     - 1
     - 20.7
     - 0.5
     - 23.4
   * - within a unit, other clock group
     - 10
     - 0.63
     - 10
     - 7
     - 32.0
     - -3.2
     - 31.8
   * - within a unit, same clock group
     - 2
     - 0.12
     - 2
     - 0
     - 38.3
     - 8.4
     - 28.6
   * - total
     - 496
     - 33.64
     - 316
     - 91
     -
     -
     -

Open
----

- The input ports hold 297 of c1's 496 cells. Their cause lies in the
  port budgets' clock paths and in the tree (the derates on an unshared
  insertion, and the slot and AHB slice gates that clock their registers
  after the mean), which the clock-tree and post-tree repair scripts own;
  neither was changed here. Sign-off's port skew check passes on c1 (at
  most 14.5 ps from the mean at SS).
- With the repair after global routing padding only to its margin, the
  port padding of ``flow/port_repair.tcl`` adds more cells than before:
  138 in c1 against 88, with 101 functional inputs padded against 26,
  since the stock repair had taken most of them past 20 ps.
- The flow's metrics of the global-route stage are taken before the
  repair, which now runs in the stage's last hook; the log ends with the
  worst setup and hold after it.
- The trials are single placements; the setup differences between s1 and
  the base are within the spread that the tree gives between layouts.
