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

**Signed off: SIGNOFF PASS at both levels.** Release 1.2 is commit
608a0b8. Its build, run release-06, is a clean clone of 5c7d4f9 with an
empty build folder, fast-forwarded to 608a0b8 without rebuilding anything.
The commits between them add the sign-off record, documents, run records
and two make targets that build nothing, and the commits after 608a0b8 add
only documents and run records. At each level
the build passed the recording run (`make signoff-record`), the whole
sign-off run that compares the record (`make signoff`) and the release run
(`signoff run signoff/NAME.toml --release`); see
[runs/release-1.2.rst](runs/release-1.2.rst). Unless a row says otherwise,
every figure below comes from that build and its sign-off runs. Release 1.1
is commit 7fbd61a (run release-05) and release 1.0 commit 1d663b2 (run
release-04); each builds from its own commit.

Release 1.2 adds the 1 GHz grade on release 1.1's outline, pins and RTL.
Since 1.1:

- A second sign-off level, `ouidah_csi_1ghz`, with its locked limits, its
  functional constraints and a design description that gives the bench the
  1 GHz period. Both levels hold the die, core and pins to release 1.1's
  final layout with the sign-off frozen check.
- The layout is closed at 1 GHz: synthesis at top effort with the full
  adder `FAx1` barred, since layout repair cannot size it, and a clock tree
  of LVT buffers (runs/speed-01.rst). The RTL is unchanged (commit 4382986).
- Scan shift no longer checks hold between the two clocks at a scan flop's
  D pin, which shift never stores (proof beside the exception); that took
  out 304 hold cells. Capture clocking is a stated requirement on the test
  program (doc/integration.rst, design review DR-31).
- The reset lengths and grid-write lengths are derived for both grades with
  the crossing bounds (doc/interface.rst); the 850 MHz grid-write length of
  release 1.1 was one cycle short at SS.
- A review of the timing plan (DR-31 to DR-39) and the five mutant
  survivors, each worked from the RTL (doc/design_review.rst).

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

The outline is frozen at a die of 247.968 x 154.980 um and a core of
243.648 x 150.660 um (lanes-01), and both levels' frozen check holds it and
every pin to release 1.1's final layout. The RTL is frozen at 4382986. A run
of `.ci/run` with an empty HOME on a clean clone of 5c7d4f9 passed in
31 min 36 s, beside the recording run of release-06.

## Open

- Full-load standard-cell power rose with the 1 GHz netlist: 15.161 mW at
  850 MHz against 13.243 mW in release 1.1. Synthesis without `FAx1` builds
  sums from more cells (68,831 at synthesis against 61,131), the LVT tree
  draws more clock power (2.75 against 2.36 mW at full load) and the SLVT
  share rose to 14.2%. The aim of 5% below release 1.0 is further off.
- Routed cells: 77,374 against 68,966, for the same reason; the aim of 10%
  fewer than release 1.0 is further off.
- Setup at 1 GHz keeps 5.6 ps at SS (`u_angle.group[4]` to
  `u_angle.z[14]`, three CORDIC iterations in one cycle). An RTL
  restructuring of the estimate-stream input paths was trialled and left
  out (runs/speed-01.rst).
- Scan capture is not signed off: with both clocks pulsed together, the
  paths between them have no hold check in any mode. The test program must
  pulse one clock per capture cycle or mask the crossing registers
  (design review DR-31).
- At 850 MHz and SS a slice-3 grid write can take one `hclk` cycle more than
  the bench's 6 (7 for ERROR), because the release's crossing delays
  (0.41 ns together) exceed the 0.296 ns margin; at 1 GHz the lengths are
  exact (doc/interface.rst).
- No bench run decides a grid write in the cycle of an occasion's first
  beat, so the grid table's refusal in that cycle is covered by the
  equivalence checks only.
- Mutants: five survivors in the two draws (two over all modules, three in
  the control draw). Each is worked from the RTL in the design review and
  cannot change a port for a configuration within the plan's ranges, so no
  test was written for them.
- No threshold-voltage recovery stage was added.
- The narrowest margin is hold at FF: +9.0 ps, which the flow repairs to a
  10 ps margin.
- The placed count is well above the estimate of 50,000 (see the plan's
  Size section); the design was not cut to reach it.
- The 1 GHz limits count 4.7 mW for each active SRAM, where 4 mW scaled to
  1 GHz is 4.706 mW; the drop is 0.44% against 2%, so this changes no
  verdict (DR-38).
- The timing models' output arcs are corrected by one amount per corner,
  measured with a `BUFx4` on each clock pin; input-pin checks and clock-tree
  arcs of the models are not compared with the netlist (integration notes).
  The models serve both grades; the views are read back with each grade's
  constraints.
- The GDS holds an empty cell for each SRAM, because the kit ships no layout
  for `fakeram_256x128`. SRAM timing and power rest on its typical-only view
  and are estimates.
- The clock tree's levels above the gates vary between layouts, and we did
  not find a flow setting that fixes them (doc/floorplan.rst, Levels).

## Tools

The project needs the installed `signoff` command (its verdict is the only
sign-off), the synthesis, place-and-route, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest. `make readme-picture` also needs ImageMagick.

## Use

```
make test        # model tests, the testbench in Verilator, sign-off lock, design and bench
make place       # synthesis, floorplan, power grid, scan, placement
make final       # clock tree, routing, GDS
make views       # GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner, stand-alone SDC in build/views
make views-readback  # read the views back as chip integration would, with the 850 MHz constraints
make views-readback-1ghz  # the same with the 1 GHz constraints
make signoff     # the whole sign-off runs of both levels and the project's own checks
make power-ratio # the sign-off power check on the full, partial and idle workloads, at each grade's clock
make gating-check  # every bench run with the core branch gate working and held open
make clock-power # clock power by tree level for each workload, after power-ratio
make cell-kinds  # cells by kind at synthesis, placement, global route and the final layout
make excerpts RUN=name  # worst paths and clock report of each level's sign-off run, for runs/excerpts
```
