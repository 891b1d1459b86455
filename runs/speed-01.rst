speed-01: the released RTL at 1 GHz
===================================

Release 1.1 meets 850 MHz with 34.2 ps of setup slack at SS (release-05).
At 1 GHz the same paths lose 176 ps of period. The first trial (g1) put the
release 1.1 RTL and flow through synthesis and layout to global route with
the 1 GHz functional constraints. Each later trial changed one thing and
started again from synthesis or from the placement of the trial before it.
All ran with the release 1.1 RTL (commit 4382986), at eight threads for g1
and six to eight for the rest, in folders of their own. Setup is the flow's
own figure at global route after its repair, not sign-off's, and the
failing endpoints are those of a timing report of the saved global-route
database with global-routing parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells at synthesis
     - Tree insertion at SS (ps)
     - WNS at global route (ps)
     - TNS (ns)
     - Failing endpoints
   * - g1
     - release 1.1 flow, 1 GHz constraints
     - 60,997
     - 438 to 456
     - -131.6
     - -16.47
     - 426
   * - s_max
     - synthesis at top effort
     - 61,567
     - 411 to 431
     - -134.0
     - -15.84
     - 322
   * - c_lvt
     - s_max's placement, LVT clock buffers, ``BUFx24`` root
     - 61,567
     - 348 to 385
     - -88.4
     - -9.82
     - 319
   * - c_slvt
     - s_max's placement, SLVT clock buffers
     - 61,567
     - 322 to 351
     - -97.5
     - -16.58
     - 357
   * - s_nofa
     - top effort and ``FAx1`` barred
     - 68,838
     - 410 to 429
     - -4.3
     - -0.01
     - 8
   * - c_nofa_lvt
     - s_nofa's placement, LVT clock buffers
     - 68,838
     - 332 to 361
     - -17.4
     - -0.13
     - 35
   * - b2
     - c_nofa_lvt's settings from synthesis to GDS (``make final``,
       commit 727d6d4)
     - 68,838
     - 314 to 350 (final)
     - -17.4
     - -0.13
     - 35

The failing endpoints of g1 sat in the lanes (154, the products of the
complex multiply-accumulate), the angle unit (92), the register file's read
registers (82, all within 22 ps), the intake (32), the quantizer's product
(28) and the covariance banks (18). The worst paths were:

::

    -130.8  est_prb[1] -> u_intake.g_slot[9].u_slot_gate ENA
    -109.1  u_angle.group[0] -> u_angle.x[26]
    -100.7  u_opsel.g_lane[0].b_value[12] -> g_lane[0].u_lane.imag_high[32]

The lanes' paths run from the operand registers through the partial
products, six to eight full adders ``FAx1`` and the carry network. At SS a
``FAx1`` takes 33 to 117 ps, and the kit has no stronger one, so repair can
only buffer around it. Synthesis at its top effort closed the angle unit
and the register file (s_max) but left the lanes 134 ps short. With
``FAx1`` barred, synthesis builds the same sums from gates that come in
several drives, at 7,271 more cells, and the whole design came within
4.3 ps at global route (s_nofa). We kept both settings
(``tools/synth.tcl``).

The clock tree's insertion carries the 5% derate on the part of each
path's clock that its ends do not share. LVT buffers from a ``BUFx24``
root took 45 to 80 ps off the insertion. On the s_max netlist that gave
46 ps at global route (c_lvt against s_max); on the s_nofa netlist the
result was 13 ps worse at global route (c_nofa_lvt against s_nofa), in
the paths from the estimate-stream inputs to clock-gate enables, whose
gates' clock pins arrive 100 to 180 ps before the registers' mean.
SLVT buffers took another 27 ps off the insertion but ended worse than
LVT (c_slvt). The flow keeps the LVT tree. We took b2 to GDS with it and
did not take s_nofa's RVT tree past global route, so the final figures of
the RVT tree on this netlist are not known.

b2 went on to GDS in 7 min 44 s. The flow's final report gives a worst
setup slack of -0.2 ps. Sign-off's slack, electrical and clocks checks
passed on it at both grades; at 1 GHz its timing reports gave +5.6 ps of
setup at SS, on ``u_angle.group[4] -> u_angle.z[14]``, and +9.0 ps of hold
at FF. The clean build of the release, release-06, gave a final DEF equal
to b2's, byte for byte.

An RTL change was trialled and is not part of release 1.2, since the
layout met 1 GHz without it. It restructured the paths from the
estimate-stream inputs in the intake, the grid table and the sequencer:
every term that does not depend on the inputs formed from registers first,
a registered one-hot of the slot that the next beat writes, and the grid
table's refusal of a write that meets a first beat registered and applied
one cycle later at the SRAM's enables (17 more flops, 69,178 cells at
synthesis). At global route those endpoints gained 60 to 440 ps and the
trial had no failing endpoint, though most of the drop from 35 failing
endpoints came from the placement moving with the netlist; an earlier form
of it ended with 150. Three of its changes rest on facts that span two
units (a first beat always goes into slot 0, slot 0 is not read between a
stray beat and the next first beat, the SRAM ignores its address and data
while disabled), which the equivalence checker cannot prove one unit at a
time, and no bench run decides a grid write in the cycle of a first beat.
Those gaps, and the review that moving the refusal would need, are why it
was left out.
