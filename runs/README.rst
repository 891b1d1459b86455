Runs
====

One row per run that reached a stage. Slack is in ps at the SS corner in
func mode unless the row says otherwise; hold is at FF. Area is standard-cell
area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-01
     - a52a067
     - synthesis
     - +7 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 64,317
     - 10,672
   * - place-01
     - e1486e3
     - global placement and repair
     - +22.4
     - 0
     - -10.8 (ideal clocks)
     - 0 (trial route)
     - n/a
     - 70,747
     - 12,424

   * - route-01
     - 27b1355
     - detailed route, GDS
     - +28.0
     - 0
     - +4.7
     - 195 tracks over the derated capacity, all beside free tracks
     - 0
     - 82,036
     - 13,523
   * - signoff-01
     - 27b1355
     - whole sign-off run of route-01
     - +28.0
     - 0
     - +4.7
     - n/a
     - 0 judged
     - 82,036
     - 13,523
   * - release-01
     - f1db6b4
     - clean checkout to GDS and whole sign-off run, recorded
     - +28.0
     - 0
     - +4.7
     - as route-01
     - 0 judged
     - 82,036
     - 13,523
   * - lanes-01
     - 4cd8090
     - detailed placement at three and four lanes
     - -19.0 (3 lanes), -32.8 (4 lanes), before the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,237 and 75,857 with taps
     - 19,654 and 20,290 at synthesis
   * - lanes-01 route
     - 5c80d67
     - detailed route, three lanes (flow's final report)
     - +14.7
     - 0
     - +6.5
     - 48 edges after global route, cleared by the router
     - 0
     - 82,080 with taps
     - n/a
   * - scan-02
     - 5714d35
     - detailed route, four lanes, chains by clock gate; sign-off slack checks
     - +23.4
     - 0
     - +9.9
     - n/a
     - 0
     - 75,186
     - n/a
   * - release-03
     - 01c17a3
     - whole sign-off run, three lanes; SIGNOFF FAIL on four port buffers
     - +24.8
     - 0
     - +0.8
     - n/a
     - 0
     - 74,319
     - 12,154
   * - release-04
     - d9e9113, 1d663b2
     - clean clone to GDS, views, whole sign-off run and release run; SIGNOFF PASS (release 1.0)
     - +24.9
     - 0
     - +9.8
     - n/a
     - 0
     - 74,339
     - 12,155
   * - kp0
     - c64c62a's RTL
     - global route (recovery-01)
     - +18.6 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - 73,142
     - n/a
   * - gate1
     - five branch gates, not kept
     - global route (recovery-01)
     - +16.3 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - 74,839
     - n/a
   * - gate2
     - one branch gate, 4f13bbe without its settling cycles
     - GDS, sign-off slack and power (recovery-01)
     - +37.5
     - 0
     - +11.0
     - n/a
     - n/a
     - 74,227
     - n/a
   * - gate3
     - gate2 with a delayed ``hclk``, not kept
     - global route (recovery-01)
     - +21.2 (flow)
     - 0
     - n/a
     - n/a
     - n/a
     - 74,244
     - n/a
   * - gate4
     - 4382986
     - GDS and power (recovery-01)
     - +20.3 (flow, final)
     - 0
     - n/a
     - n/a
     - n/a
     - 74,038
     - n/a
   * - release-05
     - 4382986, 7fbd61a
     - clean clone to GDS, views, whole sign-off run and release run; SIGNOFF PASS (release 1.1)
     - +34.2
     - 0
     - +10.2
     - n/a
     - 0
     - 74,038
     - 12,197
   * - g1
     - 4382986 (RTL), 0094189 (flow)
     - global route at 1 GHz, release 1.1 settings
     - -131.6
     - -16,470
     - n/a
     - n/a
     - n/a
     - 70,345
     - n/a
   * - s_max
     - 4382986 (RTL)
     - global route at 1 GHz, synthesis at top effort
     - -134.0
     - -15,837
     - n/a
     - n/a
     - n/a
     - 70,109
     - n/a
   * - c_lvt
     - 4382986 (RTL)
     - global route at 1 GHz, s_max's placement, LVT clock tree
     - -88.4
     - -9,817
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - c_slvt
     - 4382986 (RTL)
     - global route at 1 GHz, s_max's placement, SLVT clock tree
     - -97.5
     - -16,576
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - s_nofa
     - 4382986 (RTL)
     - global route at 1 GHz, top effort, FAx1 barred
     - -4.3
     - -12
     - n/a
     - n/a
     - n/a
     - 77,789
     - n/a
   * - c_nofa_lvt
     - 4382986 (RTL)
     - global route at 1 GHz, s_nofa's placement, LVT clock tree
     - -17.4
     - -127
     - n/a
     - n/a
     - n/a
     - 77,374
     - n/a
   * - b2
     - 727d6d4
     - GDS at 1 GHz; sign-off slack, electrical and clocks checks at both grades
     - +5.6 (1 GHz, sign-off)
     - 0
     - +9.0
     - 0
     - n/a
     - 77,374
     - n/a
   * - release-06
     - 5c7d4f9, 608a0b8
     - clean clone to GDS, views, recording, whole sign-off and release runs at both levels; SIGNOFF PASS (release 1.2)
     - +181.6 (850 MHz), +5.6 (1 GHz)
     - 0
     - +9.0
     - n/a
     - 0
     - 77,374
     - 13,364

   * - c1 (hold-01)
     - 834ffae with the hold branch's flow
     - release-06's synthesis to GDS; sign-off slack, electrical, clocks, crossings, sdc at both levels
     - +187.5 (850 MHz), +11.5 (1 GHz)
     - 0
     - +10.1
     - n/a
     - 0
     - 76,083
     - n/a
   * - i3 (recovery-02)
     - 88fc59b with 9cae7bd's synthesis and gate swap
     - GDS; sign-off slack, electrical and the full-load power check at both grades
     - +11.6 (1 GHz)
     - 0
     - +8.8
     - n/a
     - n/a
     - 69,295
     - n/a
   * - release-07
     - 7f9e110 (release 1.3 at 1579a18)
     - clean clone to GDS, views and their read-back, sign-off slack check at 1 GHz, recording, whole and release runs at both levels
     - +1.8 (flow), +11.1 (1 GHz sign-off)
     - 0
     - +8.3
     - n/a
     - n/a
     - 69,298
     - n/a
   * - t08 (recovery-02)
     - 7f9e110 with the lines given in recovery-02, from release-07's placement
     - global route at 1 GHz
     - -14.5
     - -179
     - +12.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - t09 (recovery-02)
     - 7f9e110, branch gate moved to the core's centre before the tree, from release-07's placement
     - global route at 1 GHz
     - -9.9
     - n/a
     - +11.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - t11 (recovery-02)
     - as t09 with the gate FIRM
     - global route at 1 GHz
     - -40.5
     - n/a
     - +12.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - ports-01
     - 8f0831f
     - RTL simulation of the port timing at both clk periods, three and four lanes (make ports, make ports-bad)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - conjugate-01
     - 4d556b0
     - model tests, bench at three and four lanes, gridmeet and gating check; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutant-01
     - 58f8758
     - RTL simulation of survivor 20 of the 850 MHz draw at three and four lanes, model tests, bench at three and four lanes, gridmeet; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-08
     - 3531a22 (release 1.4 at 4fa6628)
     - clean build to GDS, views and their read-back, sign-off slack checks, recording runs, power of the three workloads, release runs at both levels
     - +16.1 (flow, 1 GHz), +199.8 and +23.8 (sign-off)
     - 0
     - +6.1
     - n/a
     - 0
     - 68,728
     - 12,327


Records
-------

.. toctree::

   synth-01
   place-01
   route-01
   signoff-01
   power-01
   release-01
   views-01
   lanes-01
   scan-02
   release-03
   power-02
   views-02
   release-1.0
   recovery-01
   power-03
   views-03
   release-1.1
   speed-01
   release-1.2
   hold-01
   recovery-02
   release-1.3
   ports-01
   conjugate-01
   mutant-01
   release-1.4
