# Ouidah-CSI

Ouidah-CSI is the Type II CSI codebook searcher of a 5G NR handset modem. It
turns a stream of CSI-RS channel estimates (up to 16 dual-polarized ports,
four receive antennas, 18 subbands) into the Type II precoder report of
TS 38.214 clause 5.2.2.2.3: beam group and beam selection, strongest
coefficient, wideband and subband amplitudes and phases for rank 1 or 2. It is
hardened as one flat ASAP7 macro, `ouidah_csi`, with a core clock of 850 MHz,
a 400 MHz AHB-Lite configuration port and seven 256x128 SRAMs.

![Routed layout](doc/images/ouidah_csi_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the interface
[doc/interface.rst](doc/interface.rst), the width analysis
[doc/widths.rst](doc/widths.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the runs
[runs/README.rst](runs/README.rst).

## Status

**Signed off: SIGNOFF PASS.** Release 1.1 is commit 7fbd61a. Its build (run
release-05, a clean clone of 4382986 with an empty build folder; the release
commit adds only the sign-off record, run records and notes) passed the
recording run (`make signoff-record`), the whole sign-off run that compares
the record (`make signoff`) and the release run
(`signoff run signoff/ouidah_csi.toml --release`); see
[runs/release-1.1.rst](runs/release-1.1.rst). Unless a row says otherwise,
every figure below comes from that build and its sign-off run. Release 1.0
is commit 1d663b2 (run release-04). A build of c64c62a, which holds the
design files of release 1.0, at the start of this work gave the same cell
count and the same power figures as release-04.

Release 1.1 recovers idle power at the frozen outline, with the function and
the testbench unchanged. Since 1.0:

- A clock gate above the core's units stops the tree of the covariance
  banks, lanes, beam selection, register file, eigen engine, angle unit,
  quantizer and report buffer between occasions (doc/floorplan.rst, Branch
  gate; design review DR-26 to DR-30). `make gating-check` runs every bench
  run with the gate working and held open and compares the outputs and the
  branch's ungated registers.
- Every clock gate is the kit's drive-4 cell, and the placer's own repair
  passes are off, so the repair after placement buffers real distances
  (runs/recovery-01.rst).
- The timing models' output arcs are moved onto the safe side of the flat
  netlist at both corners, and the read-back fails otherwise (views-03).
- The power records no longer count the SRAMs' leakage as the standard
  cells'.

| Target | Limit | Release 1.0 (release-04) | Release 1.1 (release-05) |
|---|---|---|---|
| core clock `clk`, setup at SS 0.63 V 100 C, func | 850 MHz (1.176 ns) | +24.9 ps | +34.2 ps |
| `clk` hold at FF, func and shift | met | +9.8 ps | +10.2 ps |
| fabric clock `hclk`, setup at SS / hold at FF | 400 MHz (2.5 ns) | +705.0 ps / +15.2 ps | +721.8 ps / +15.4 ps |
| scan shift, setup at SS / hold at FF | 100 MHz | +4.71 ns / +9.8 ps | +4.80 ns / +10.2 ps |
| latency, last beat to report, full load | at most 85,000 cycles | 74,490 cycles | 74,490 cycles |
| angle computation | at most 26 cycles | 24 cycles | 24 cycles (RTL assertion, every run) |
| intake, cycles per PRB x lanes | at most 546 | 182 x 3 = 546 | 182 x 3 = 546 |
| placed cells | about 50,000 | 69,267 routed without taps and fill | 68,966 routed without taps and fill (sign-off's count) |
| utilization at the start | 54% | 54.08%, die 1.6000:1 | same outline |
| die area | at most 39,755 um2 | 38,430 um2 (247.968 x 154.980 um) | 38,430 um2 (frozen) |
| idle / full power, standard cells | at most 15% | 14.0% (1.827 / 13.074 mW) | 4.0% (0.530 / 13.243 mW) |
| partial / full power, standard cells | at most 55% | 42.1% (5.500 / 13.074 mW) | 35.2% (4.668 / 13.243 mW) |
| flops behind clock gates | at least 90% | 98.2% | 99.4% |
| SLVT share | at most 25% | 11.7% | 9.3% |
| static IR drop | 2% per rail | 0.26% VDD, 0.26% VSS | 0.30% VDD, 0.28% VSS |
| clock skew / insertion at SS | | 50.4 ps / 352.8 ps mean | 40.4 ps / 376.1 ps mean |
| DRC, LVS | clean | 0 violations; LVS by traced connectivity | 0 violations; LVS by traced connectivity (the kit has no LVS deck) |
| mutants | 26 of 30 over all modules, 85% of the control draw | 28 of 30, 85% | 28 of 30, 85% |
| scan flush, four-state check | pass | 16 chains pass; 8 of 8 outputs known | 16 chains pass; 8 of 8 outputs known after reset |

The job's own aims for release 1.1, measured on the whole design from a
clean build with the testbench's workloads:

| Aim | Release 1.0 | Aim | Release 1.1 | |
|---|---|---|---|---|
| idle / full, standard cells at TT | 14.0% | at most 10% | 4.0% | met |
| full-load standard-cell power | 13.074 mW | at least 5% lower | 13.243 mW (1.3% higher) | missed |
| routed cells without taps and fill | 69,267 | at least 10% fewer | 68,966 (0.4% fewer) | missed |
| setup at SS, hold at FF | +24.9 ps, +9.8 ps | no worse than the limits allow | +34.2 ps, +10.2 ps | met, nothing eased |

The outline is frozen at a die of 247.968 x 154.980 um and a core of
243.648 x 150.660 um, computed by the floorplan script at 54% from the
three-lane synthesized netlist (lanes-01). The RTL of release 1.1 is frozen
at 4382986. A run of `.ci/run` with an empty HOME on a clean clone of 0f34019
passed in 16 min 40 s, the gating check and the mutants beside the layout
steps.

## Open

- Full-load power is 1.3% above release 1.0, not 5% below it. The branch
  gate needs a trunk of its own for the ungated units (0.25 mW in every
  workload), and a full-load occasion keeps the block busy for 98.5% of the
  period, so the gate saves little there; drive-4 gates and placement
  repair on real distances took back part of it, and power recovery in the
  place-and-route tool changed no cell (runs/recovery-01.rst).
- Routed cells are 0.4% fewer, not 10%. The synthesized netlist alone has
  61,131 cells against the aim's 62,340 routed: 16,611 flops, whose kit cell
  has only an inverted output (8,800 inverters at synthesis, kept by the
  register-polarity rule that the equivalence checks need), plus about 1,700
  clock-tree, 1,900 hold and 4,700 repair cells in layout. A phase
  assignment of the full adders removed only 271 inverters and was not kept.
- No threshold-voltage recovery stage was added: `repair_timing
  -recover_power` on a globally routed trial changed no cell, and
  standard-cell leakage is 0.09 mW at full load (power-03), with 9.3% SLVT.
- Hold cells: 1,436 at global route (release-05), 304 of them on paths from
  `hclk` to `clk` registers in scan shift, which share no clock cell.
  Delaying `hclk` at its root did not lower the count (recovery-01).
- The narrowest margin is hold at FF: +10.2 ps, which the flow repairs to a
  10 ps margin.
- The placed count is well above the estimate of 50,000 (see the plan's
  Size section); the design was not cut to reach it.
- Mutants: the same two survivors as in release 1.0 in the draw over all
  modules: a lane's last flag stuck at 1, whose partial results no reader
  takes, and an index-map bit that no configuration in the bench reaches. No
  test was found for either. One more mutant of the quantizer was set aside
  by the sign-off command in that draw.
- The timing models' output arcs are corrected by one amount per corner,
  measured with a `BUFx4` on each clock pin; input-pin checks and clock-tree
  arcs of the models are not compared with the netlist (integration notes).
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
make views-readback  # read the views back as chip integration would
make signoff     # the whole sign-off run and the project's own checks
make power-ratio # the sign-off power check on the full, partial and idle workloads
make gating-check  # every bench run with the core branch gate working and held open
make clock-power # clock power by tree level for each workload, after power-ratio
make cell-kinds  # cells by kind at synthesis, placement, global route and the final layout
make excerpts RUN=name  # worst paths and clock report of a sign-off run, for runs/excerpts
```
