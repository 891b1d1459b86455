recovery-02: power and area of the two-grade layout
===================================================

Release 1.2 closed 1 GHz with two settings that cover the whole block:
synthesis without the full adder ``FAx1`` and a clock tree of LVT
buffers. Both cost the 850 MHz grade, which had 181.6 ps to spare. The
aims here were full-load standard-cell power at least 8% below release 1.2
at each grade and at least 5% fewer routed cells, with 1 GHz kept closed.

Each trial was built from the commit named in its row in a folder of its
own, at four threads to global route (six from global route to GDS).
Setup is the flow's own figure at global route after its repair unless a
row says otherwise, and the failing endpoints are those of a timing report
of the saved global-route database with global-routing parasitics. Cells
are counted without taps, fill and SRAMs (``scripts/cell_kinds.py``).

Where the cells and the power are
---------------------------------

Speed-01 left three netlists of the release 1.1 RTL: s_max (top effort,
``FAx1`` allowed, RVT tree), s_nofa (``FAx1`` barred, RVT tree) and
release-06 (``FAx1`` barred, LVT tree). s_max and s_nofa were taken from
their global-route databases to GDS with the release 1.2 routing stages,
and the sign-off power check was run on each at 1 GHz on the full-load
workload. s_max misses 1 GHz, so its power is that of a layout that does
not close.

.. list-table::
   :header-rows: 1

   * - Figure
     - s_max
     - s_nofa
     - release-06
   * - cells at synthesis
     - 61,567
     - 68,838
     - 68,831
   * - of them ``FAx1``
     - 4,489
     - 0
     - 0
   * - cells at global route
     - 70,109
     - 77,789
     - 77,374
   * - clock power, 1 GHz full load (mW)
     - 2.857
     - 2.960
     - 3.217
   * - register power (mW)
     - 4.802
     - 4.816
     - 4.803
   * - logic power (mW)
     - 8.225
     - 9.771
     - 9.761
   * - standard cells in all (mW)
     - 15.884
     - 17.547
     - 17.781

The synthesized cells by unit, with the ``FAx1`` cells among them, are
counted by the registers whose input cones they lie in:

.. list-table::
   :header-rows: 1

   * - Unit
     - s_max
     - s_nofa
     - Worst setup at global route, s_max / s_nofa / release-06 (ps)
   * - lanes
     - 14,930 (3,117 ``FAx1``)
     - 20,032
     - -134.1 / +2.3 / -3.8
   * - angle unit
     - 6,456 (365)
     - 7,158
     - -109.4 / +2.5 / -4.9
   * - quantizer
     - 5,737 (409)
     - 6,393
     - -81.4 / +3.7 / -4.9
   * - covariance banks
     - 5,183 (506)
     - 5,911
     - -9.7 / +6.0 / +4.1
   * - beam selection
     - 3,389 (68)
     - 3,538
     - -19.2 / +4.9 / +24.0
   * - register file
     - 12,657
     - 12,665
     - +8.3 / +4.2 / -6.5
   * - intake
     - 2,674
     - 2,620
     - -130.7 / -4.9 / -14.1
   * - grid table
     - 479 (1)
     - 484
     - -42.1 / -4.0 / -19.5
   * - eigen engine
     - 3,763 (14)
     - 3,789
     - +29.4 / +82.8 / +112.4

Barring ``FAx1`` cost 7,271 cells and 1.55 mW of logic power at 1 GHz, and
5,102 of those cells sit in the lanes. The LVT tree drew 0.26 mW more than
the RVT tree on the same netlist. Registers draw the same in all three.
The logic is where the power went, so synthesis was the first lever.

Synthesis of the sums
---------------------

Synthesis at 1 GHz took the s_max netlist as met with 1 ps to spare; at
global route the lanes' products missed by 134 ps. The ``FAx1`` chains
were the part of the estimate that layout did not bear out, because the
cell comes in one weak drive and its wires grow in placement. The
estimate-stream input paths into the intake's clock gates were the second
part: the tree clocks each gate 100 to 160 ps before its registers, and
synthesis times a gate's enable as if it were clocked with them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from release 1.2's synthesis
     - Cells at synthesis (``FAx1``)
     - WNS at global route (ps)
     - Failing endpoints
   * - s1
     - ``FAx1`` allowed; path margins of 150 ps on the lanes' products,
       120 ps on the angle product, 90 ps on the quantizer product
     - 62,985 (4,401)
     - -50.8
     - 106
   * - s2
     - s1 with margins of 220, 170 and 130 ps
     - 64,078 (4,128)
     - -96.7
     - not listed
   * - s3
     - s1 with margins of 180, 140 and 120 ps and 60 ps on the intake and
       grid enables
     - 62,944 (4,342)
     - -101.4
     - 384
   * - s4
     - ``FAx1`` allowed, its delay counted 1.4 times in synthesis
     - 62,125 (4,204)
     - -70.1
     - 365
   * - s5
     - ``FAx1`` counted 1.7 times
     - 64,627 (3,565)
     - -53.1
     - 196
   * - s6
     - s4, with each clock gate's clock given to synthesis 100 ps early
       and the core branch gate's 250 ps early
     - 61,383 (4,298)
     - -47.9
     - 148
   * - s7
     - s6 with ``FAx1`` counted 1.7 times
     - 63,372 (3,718)
     - -66.0
     - 273

The path margins gave no steady gain: each run moved every unit's paths,
also those without a margin, by up to 60 ps, and the larger margins ended
worse. Counting ``FAx1`` 1.4 times longer left the adders where sums had
time and took them off the late products; with the gates' early clock
given as well (s6), every unit but the intake came within 12.5 ps at
global route. The 16 intake slot gates still missed by 49 ps, each on
``est_prb`` to the gate's enable: the port budget counts from the
registers' mean arrival (389 ps), the gate is clocked at 236 ps, and the
RVT gate's enable setup takes 72 ps at SS.

Layout of the s6 synthesis
--------------------------

The later trials carry s6's synthesis and the hold changes of hold-01 (the
scan stitch inside a clock group and the repair after global routing),
from the commit that merged them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells at synthesis
     - WNS at global route (ps)
     - Failing endpoints
     - Cells at global route
   * - i1
     - s6's synthesis settings in ``tools/synth.tcl``, the idle lane of beam
       selection fixed, hold-01's flow
     - 61,844
     - -48.0
     - 20 (16 slot gates, -48.0)
     - 69,402
   * - i2
     - i1's placement, the 23 clock gates whose enables come from input
       ports swapped to their SLVT twin
     - 61,844
     - -48.0
     - 20
     - not counted
   * - i3
     - i2 with those gates kept from the repairs
     - 61,844
     - -4.0
     - 6
     - not counted (69,295 routed)

The repair after the tree sizes every cell for slack and area, and it took
all 23 gates back to RVT in i2, which therefore ended as i1. Kept from the
repairs (i3), the SLVT gates took the intake from -48 to met; the six
ends left sit in the register file's read registers (-4.0 ps) and the
angle unit (-0.7 ps), within what detailed routing gives back.

i3 went on to GDS. Sign-off's slack check at 1 GHz gave +11.6 ps of setup at
SS (``u_angle.group[0]`` to ``u_angle.x[26]``) and +8.8 ps of hold at FF,
and the power check on the full-load workload gave 13.250 mW of
standard-cell power at 850 MHz and 15.537 mW at 1 GHz (clock 2.726,
registers 4.775, logic 8.036 mW), against 15.161 and 17.781 mW in release
1.2.

Threshold of the clock buffers
------------------------------

i4 and i5 took i3's placement through the tree and global routing with RVT
clock buffers: the platform's default list (i4) and ``BUFx8`` to ``BUFx24``
RVT from a ``BUFx24`` root (i5).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - WNS at global route (ps)
     - Worst ends
   * - i3
     - LVT, ``BUFx24`` root
     - -4.0
     - register file read registers
   * - i4
     - RVT, platform list
     - -53.3
     - the 16 slot gates, the fabric reset synchronizer
   * - i5
     - RVT, ``BUFx24`` root
     - -48.2
     - ``u_ahb.phase``, the slot gates at -11.4

An RVT tree clocks the gates later against the port budgets' reference
and slows the fabric side's short tree, so the LVT tree stays. Its clock
power on i3's layout was 2.726 mW at 1 GHz, below release-06's 3.217 mW,
because the tree has fewer buffers (1,417 against 1,493 at global route).

Clock tree
----------

A planned trunk was trialled from release-06's placement, at four threads
to global route: the root buffer at the pin, the branch gate and a
``BUFx24`` at the core's centre, the unit gates moved to the centre of
their registers, and the tree builder run twice, below the gates and then
from the two taps. Clock power is the clock report's estimate at SS with
every gate open, for comparing trials only.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean insertion / spread at SS after the tree (ps)
     - Spread at global route (ps)
     - WNS at global route (ps)
     - Hold buffers
     - Clock power estimate (mW)
   * - t00
     - release-06's settings again
     - 341.5 / 35.6
     - 46.5
     - -17.4
     - 1,134
     - 5.64
   * - t03
     - trunk, tree builder free to pick the threshold (SLVT for 2,094 of
       2,216 buffers)
     - 303.3 / 43.2
     - 78.5
     - 0
     - 1,041
     - about 9.4
   * - t04
     - tree builder held to LVT, SLVT trunk
     - 313.9 / 50.9
     - 81.5
     - 0
     - 1,081
     - 7.44
   * - t05
     - t04 with RVT leaves
     - 322.1 / 63.4
     - 99.6
     - 0
     - 1,370
     - 6.72
   * - t06
     - t04 without the timing estimate between the two runs of the tree
       builder
     - 314.6 / 66.7
     - 105.7
     - -20.0
     - 1,283
     - 7.24

The trunk took 20 to 40 ps off the insertion and met setup at global
route, but the tree builder then used about 2,200 buffers against 1,486,
its spread at global route rose to 78 to 106 ps (mostly in the register
file's gate trees), registers were 9 to 13 cells from the port, and t04
left hold at -10 ps at global route. Fixed levels below the taps made
insertion worse (349 and 368 ps). By level, an SLVT trunk came 8 to 13 ps
earlier for under 0.2 mW, SLVT leaves 27 to 40 ps earlier for about 2 mW
more, and RVT leaves broke the balance. No trunk trial beat the tree
builder's own tree on clock power or skew, so release 1.3 keeps it; the
trunk stays open.

After the release, trial t08 took out the one buffer that release-07's tree
builder put between the root buffer and both branches
(``clkbuf_leaf_0_clk``, a ``BUFx8``; release-06 has none there). It started
from release-07's placement and ran the flow's cts and global-route stages
at eight threads with these lines at the head of ``flow/cts_repair.tcl``,
which main does not carry:

.. code-block:: tcl

   set block [ord::get_db_block]
   set root [$block findInst clkbuf_0_clk]
   set root_net [[$root findITerm Y] getNet]
   set root_loads {}
   foreach iterm [$root_net getITerms] {
     if { [$iterm isInputSignal] } {
       lappend root_loads $iterm
     }
   }
   if { [llength $root_loads] == 1 } {
     set single [[lindex $root_loads 0] getInst]
     set below [[$single findITerm Y] getNet]
     foreach iterm [$below getITerms] {
       if { [$iterm isInputSignal] } {
         $iterm disconnect
         $iterm connect $root_net
       }
     }
     odb::dbInst_destroy $single
     odb::dbNet_destroy $below
   }

Against release-07's own stages, by the clock report at global route
(``flow/report_clock.tcl``) and the flow's slack after its repair at 1 GHz:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - release-07
     - t08
   * - ``clk`` mean insertion / spread at SS
     - 392.0 / 37.8 ps
     - 373.0 / 42.7 ps
   * - ``clk`` mean insertion / spread at FF
     - 240.6 / 31.5 ps
     - 232.0 / 36.5 ps
   * - levels above the gate, commonest
     - 8 and 7
     - 7 and 6
   * - setup WNS / TNS
     - -9.8 / -98.6 ps
     - -14.5 / -179.0 ps
   * - failing ends
     - 16 intake slot gates, one register-file read register
     - the 16 intake slot gates
   * - hold buffers, tree and global route
     - 231
     - 247

The level goes, and the insertion falls by 19 ps at SS. Had it fallen from
global route to sign-off as release-07's did (392.0 to 363.8 ps), it would
end near 345 ps, far above the aim of 270 ps. The spread
grew by 5 ps, and the 16 intake slot gates, whose enables come from input
ports in the same cycle, lost 4.7 ps of a margin that release-07's
sign-off leaves at 12.4 ps at 1 GHz (an earlier version of this record gave
the block's worst path, 11.1 ps in the angle unit, in its place). t08 was
therefore not routed or taken.

In release-07 the root buffer stands at the ``clk`` pin on the south edge,
and the branch gate with the extra ``BUFx8`` beside it 55 um west of the
core's centre; in release-06 the root buffer and the branch gate stood
together about 10 um east and 15 um south of the centre. Two more trials from release-07's
placement, with the same stages, moved the branch gate to the core's
centre before the tree (a few lines in ``flow/cts_prepare.tcl``: the core
area's midpoint, then ``detailed_placement``):

- t09, the gate left PLACED: after the tree step it stood again where the
  placer had put it, and the tree came out nearly as release-07's (391.5 / 40.1 ps at
  SS, setup -9.9 ps at global route).
- t11, the gate FIRM at the centre: the root buffer went to the centre and
  drove the branch gate and the ungated branch itself, so the extra level
  went, but the mean insertion stayed at 392.2 ps, the spread rose to
  64.4 ps and setup at global route fell to -40.5 ps.

Where the branch gate stands does not set the insertion: the tree builder
balances the branches behind gates against the rest of the tree (its own
help says so), and the trials show the mean unchanged within 1 ps.

Synthesis allowances after the design review
--------------------------------------------

The design review found that the clock-pin latencies of s6 move the
registers behind each gate in synthesis' estimate (DR-40). i6 and i7
replace them with setup path margins on the enable pins, from the commit of
i3, through global routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Margins on the enable pins
     - Cells at synthesis
     - WNS at global route (ps)
     - Failing endpoints
     - Cells at global route
   * - i6
     - 100 ps unit gates, 275 ps branch gate
     - 62,563
     - -21.5
     - 18 (15 slot gates)
     - 69,191
   * - i7
     - i6 and 175 ps on the gates that ports enable
     - 62,214
     - -17.5
     - 16 (the slot gates)
     - 68,836

Neither reached i3's -4.0 ps at global route, so release 1.3 keeps i3's
synthesis settings and the margins are not taken.

Release build
-------------

Run release-07 is a clean clone of commit 7f9e110, built at eight threads:
61,837 cells at synthesis, 69,298 routed without taps, fill and SRAMs
(77,374 in release 1.2), of them 306 hold cells and 1,443 clock buffers.
The flow's final report gives +1.8 ps of setup; sign-off's slack check at
1 GHz gave +11.1 ps of setup at SS and +8.3 ps of hold at FF. The SLVT
share is 17.4%. Its recording runs passed at both levels
(runs/release-1.3.rst).
