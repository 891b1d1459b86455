# Ouidah-CSI

Ouidah-CSI is the Type II CSI codebook searcher of a 5G NR handset modem. It
turns a stream of CSI-RS channel estimates (up to 16 dual-polarized ports,
four receive antennas, 18 subbands) into the Type II precoder report of
TS 38.214 clause 5.2.2.2.3: beam group and beam selection, strongest
coefficient, wideband and subband amplitudes and phases for rank 1 or 2. It is
hardened as one flat ASAP7 macro, `ouidah_csi`, with a 400 MHz AHB-Lite
configuration port and seven 256x128 SRAMs. One layout is signed off in two
speed grades: `ouidah_csi` with the core clock at 850 MHz and
`ouidah_csi_1ghz` at 1 GHz.

![Routed layout](doc/images/ouidah_csi_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) (its Speed grades section
covers the two grades), the interface
[doc/interface.rst](doc/interface.rst), the width analysis
[doc/widths.rst](doc/widths.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the runs
[runs/README.rst](runs/README.rst).

## Status

**Signed off: release 1.3 (commit 1579a18, run release-07), SIGNOFF PASS
at both levels in the release runs (`signoff run signoff/NAME.toml
--release`, 30 passed each, nothing open).** Its design files are those of
commit 7f9e110; the commits between add the sign-off record, documents and
run records. The build is a clean clone of 7f9e110 with an empty build
folder, at eight threads, fast-forwarded to 1579a18 for the release runs.
The commits after 1579a18 add the release records, the integration notes'
release 1.3 figures, `make clock-plan` and trial t08's record, and correct
one comment in `flow/port_repair.tcl`; none changes how the layout is built
or the RTL.
Both levels also gave SIGNOFF PASS in the recording runs and in the whole
runs that compare the record (`make signoff`, scan flush and four-state
check passing); see [runs/release-1.3.rst](runs/release-1.3.rst). The
release 1.3 figures below come from release-07's recording runs unless a
row says otherwise. Release 1.2 is commit 608a0b8 (run release-06), release
1.1 commit 7fbd61a (run release-05) and release 1.0 commit 1d663b2 (run
release-04); each builds from its own commit.

Since 1.2, on the same outline, pins and frozen check:

- Synthesis allows the full adder `FAx1` again with its delay counted 1.4
  times, so adders stay where sums have time: 61,837 cells against 68,831
  (runs/recovery-02.rst).
- The 23 clock gates that input ports enable in the same cycle take the
  SLVT twin, whose enable setup is about 25 ps shorter.
- The scan stitch keeps a late flop inside its clock group, and the hold
  repair after global routing pads only ends under 12 ps: 306 hold cells
  against 1,225 (runs/hold-01.rst).
- Beam selection's idle compare lane is 0, so that the power read stays
  inside its array (synthesis warning SV-276); every read that the warning
  names has its reason and an assertion beside it, which every bench run
  checks.
- Run `gridmeet` places an occasion's first beat against a grid write's
  decision in 12 phases at both grades' periods (`make gridmeet`, in
  `make test`).
- Design review of the changes: DR-40 to DR-45 (doc/design_review.rst).

| Target | Limit, 850 MHz / 1 GHz | Release 1.2, 850 MHz | Release 1.2, 1 GHz | Release 1.3, 850 MHz | Release 1.3, 1 GHz |
|---|---|---|---|---|---|
| core clock `clk`, setup at SS, func | 1.176 ns / 1.000 ns | +181.6 ps | +5.6 ps | +187.1 ps | +11.1 ps |
| `clk` hold at FF, func and shift | met | +9.0 ps | +9.0 ps | +8.3 ps | +8.3 ps |
| full-load standard-cell power at TT | aim: 8% below release 1.2 | 15.161 mW | 17.781 mW | 13.263 mW (-12.5%) | 15.552 mW (-12.5%) |
| clock power at full load | | 2.753 mW | 3.217 mW | 2.344 mW | 2.740 mW |
| partial / idle of full load, standard cells | at most 55% / 15% | 35.8% / 5.1% | 35.7% / 4.8% | 36.5% / 5.5% | 36.3% / 5.2% |
| routed cells without taps and fill | aim: at most 73,505 | 77,374 | same | 69,298 (-10.4%) | same |
| hold cells | | 1,225 | same | 306 | same |
| clock mean insertion / skew at SS | aim: at most 270 ps | 334.2 / 35.3 ps | same | 363.8 / 42.0 ps | same |
| cells from the `clk` port to a register (`make clock-plan`) | aim: fewer than 9 | 7 to 10 | same | 9 to 11 | same |
| mutants caught, all / control draw | 26 of 30 / 85% | 28 of 30 / 85% | same | 28 of 30 / 85% | same |
| SLVT share | at most 25% | 14.2% | same | 17.4% | same |
| static IR drop | 2% per rail | 0.38% | 0.44% | 0.26% | 0.31% |
| latency, full load | at most 85,000 cycles | 74,490 | 74,490 | 74,490 | 74,490 |

The sign-off `rtl` check passes at both levels with a note: 719 of its
50,911 compare points (the lanes' product bits, from
`g_lane[0].u_lane.imag_high[10]` on) rest on 20,000 random cycles and are
not proved (718 of 50,910 in release 1.2). `make equiv` proves the placed
netlist equal to the RTL by the project's own job.

The table below gives release 1.2 against release 1.1 in full.

| Target | Limit, 850 MHz / 1 GHz | Release 1.1, 850 MHz (release-05) | Release 1.2, 850 MHz | Release 1.2, 1 GHz |
|---|---|---|---|---|
| core clock `clk`, setup at SS 0.63 V 100 C, func | 1.176 ns / 1.000 ns | +34.2 ps | +181.6 ps | +5.6 ps |
| `clk` hold at FF, func and shift | met | +10.2 ps | +9.0 ps | +9.0 ps |
| fabric clock `hclk` (2.5 ns), setup at SS / hold at FF | met | +721.8 ps / +15.4 ps | +631.5 ps / +11.8 ps | +631.5 ps / +11.8 ps |
| crossings and asynchronous inputs, worst bounded path | one capturing period / 1.000 ns | met | +815.4 ps | +99.7 ps |
| scan shift (100 MHz), setup at SS / hold at FF | met | +4.80 ns / +10.2 ps | +4.76 ns / +9.0 ps | +4.76 ns / +9.0 ps |
| latency, last beat to report, full load | at most 85,000 cycles | 74,490 cycles | 74,490 cycles | 74,490 cycles |
| angle computation | at most 26 cycles | 24 cycles | 24 cycles (RTL assertion, every run) | 24 cycles |
| intake, cycles per PRB x lanes | at most 546 | 182 x 3 = 546 | 182 x 3 = 546 | 182 x 3 = 546 |
| placed cells | about 50,000 | 68,966 routed without taps and fill | 77,374 | 77,374 |
| die area | at most 39,755 / 38,431 um2 | 38,430 um2 | 38,430 um2, frozen outline and pins | same layout |
| starting utilization | 54% sized the outline | 54.08% | 57.2% in the frozen core (recorded) | same |
| idle / full power, standard cells at TT | at most 15% | 4.0% (0.530 / 13.243 mW) | 5.1% (0.772 / 15.161 mW) | 4.8% (0.852 / 17.781 mW) |
| partial / full power, standard cells at TT | at most 55% | 35.2% (4.668 / 13.243 mW) | 35.8% (5.435 / 15.161 mW) | 35.7% (6.341 / 17.781 mW) |
| flops behind clock gates | at least 90% | 99.4% | 99.4% | 99.4% |
| SLVT share | at most 25% | 9.3% | 14.2% | 14.2% |
| static IR drop, SRAMs at 4.0 / 4.7 mW | 2% per rail | 0.30% VDD, 0.28% VSS | 0.38% VDD, 0.35% VSS | 0.44% VDD, 0.42% VSS |
| clock skew / mean insertion at SS | | 40.4 ps / 376.1 ps | 35.3 ps / 334.2 ps | same tree |
| DRC, LVS | clean | 0 violations; LVS by traced connectivity | 0 violations; LVS by traced connectivity (the kit has no LVS deck) | same |
| mutants | 26 of 30 over all modules, 85% of the control draw | 28 of 30, 85% | 28 of 30, 85% | 28 of 30, 85% |
| scan flush, four-state check | pass | 16 chains pass; 8 of 8 outputs known after reset | 16 chains pass; 8 of 8 outputs known after reset | same netlist |

Release 1.1's two missed aims stay open and are not reopened here; their
figures at both grades:

| Aim of release 1.1 | Release 1.0 | Release 1.1 | Release 1.2, 850 MHz | Release 1.2, 1 GHz |
|---|---|---|---|---|
| full-load standard-cell power, at least 5% below release 1.0 | 13.074 mW | 13.243 mW | 15.161 mW | 17.781 mW |
| routed cells without taps and fill, at least 10% fewer than release 1.0 | 69,267 | 68,966 | 77,374 | 77,374 |

Release 1.3 gives 13.263 mW at 850 MHz and 69,298 cells, so
neither aim of release 1.1 is met there either.

The outline is frozen at a die of 247.968 x 154.980 um and a core of
243.648 x 150.660 um (lanes-01), and both levels' frozen check holds it and
every pin to release 1.1's final layout. The RTL is that of commit 4382986
but for beam selection's idle compare lane (commit 5ec8e3f). A run of `.ci/run`
with an empty HOME on a clean clone of bd80e45 passed in 26 min 42 s.

## Open

- Release 1.3 misses its clock-tree aims. The tree is the tree builder's,
  deeper than release 1.2's: mean insertion at SS 363.8 ps against the aim
  of 270 ps, 9 to 11 cells from the `clk` port to a register against the
  aim of fewer than nine, and 61 single-load buffers on `clk`
  (`make clock-plan` fails on its final netlist, as on release 1.2's). The
  tree builder put a `BUFx8` between the root buffer and both branches,
  which release 1.2 does not have; taking it out after the tree (trial
  t08) saved 19 ps of insertion at global route but cost 4.7 ps of 1 GHz
  setup at the intake slot gates, and the branch gate held at the core's
  centre (t11) left the insertion unchanged. A planned trunk from the core's centre
  was trialled (runs/recovery-02.rst, Clock tree): it took 20 to 40 ps off
  the insertion but used about 2,200 buffers and doubled the skew, so it
  was not taken. The levels above the gates still vary between layouts.
- Synthesis gives the clock gates' clock pins latencies that it carries to
  their registers (design review DR-40). Path margins on the enable pins in
  their place left 17.5 ps to recover at global routing and were not taken.
- Setup at 1 GHz keeps 11.1 ps at SS and hold 8.3 ps at FF.
- Scan capture is not signed off: with both clocks pulsed together, the
  paths between them have no hold check in any mode. The test program must
  pulse one clock per capture cycle or mask the crossing registers
  (design review DR-31).
- At 850 MHz and SS a slice-3 grid write can take one `hclk` cycle more than
  the bench's 6 (7 for ERROR), because the crossing delays exceed the
  margin; at 1 GHz the lengths are exact (doc/interface.rst).
- The locked run `gridwrite` does not decide a write in the cycle of a
  first beat; run `gridmeet`, outside the locked set, does (DR-45).
- Mutants: the same five survivors in the two draws of release 1.2's and
  release 1.3's RTL, each worked from release 1.2's RTL in the design
  review; none of the lines they mutate changed in release 1.3.
- The placed count is well above the estimate of 50,000 (see the plan's
  Size section); the design was not cut to reach it.
- The 1 GHz limits count 4.7 mW for each active SRAM, where 4 mW scaled to
  1 GHz is 4.706 mW; this changes no verdict (DR-38).
- The timing models' output arcs are corrected by one amount per corner,
  measured with a `BUFx4` on each clock pin; input-pin checks and clock-tree
  arcs of the models are not compared with the netlist (integration notes).
  The hand-off views of release 1.3 were rebuilt and read back at both
  grades (runs/release-1.3.rst).
- The GDS holds an empty cell for each SRAM, because the kit ships no layout
  for `fakeram_256x128`. SRAM timing and power rest on its typical-only view
  and are estimates.

## Tools

The project needs the installed `signoff` command (its verdict is the only
sign-off), the synthesis, place-and-route, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest. `make readme-picture` also needs ImageMagick.

## Use

```
make test        # model tests, the testbench in Verilator, run gridmeet at both periods, sign-off lock, design and bench
make gridmeet-bad range-asserts-bad  # the gridmeet run and the array-read assertions fail on damaged copies
make hold-groups # hold cells of a saved stage by cause (HOLD_REPORT_STAGE, HOLD_REPORT_PARASITICS)
make place       # synthesis, floorplan, power grid, scan, placement
make final       # clock tree, routing, GDS
make views       # GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner, stand-alone SDC in build/views
make views-readback  # read the views back as chip integration would, with the 850 MHz constraints
make views-readback-1ghz  # the same with the 1 GHz constraints
make signoff     # the whole sign-off runs of both levels and the project's own checks
make power-ratio # the sign-off power check on the full, partial and idle workloads, at each grade's clock
make gating-check  # every bench run with the core branch gate working and held open (LANES=4 at four lanes)
make gating-check-registers gating-check-bad  # its register list against synthesis; the check fails on damaged inputs
make clock-power # clock power by tree level for each workload, after power-ratio
make cell-kinds  # cells by kind at synthesis, placement, global route and the final layout
make clock-plan  # the clock tree's aims on the final netlist: cells above the branches and to every register, single-load buffers
make excerpts RUN=name  # worst paths and clock report of each level's sign-off run, for runs/excerpts
```
