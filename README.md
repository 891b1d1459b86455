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

**Signed off: SIGNOFF PASS.** Release 1.0 is commit 1d663b2. Its build
(run release-04, a clean clone of d9e9113 with an empty build folder; the
release commit adds only the sign-off record, run records and notes) passed the whole
sign-off run (`make signoff`) and the release run
(`signoff run signoff/ouidah_csi.toml --release`); see
[runs/release-1.0.rst](runs/release-1.0.rst). Unless a row says otherwise,
every figure below comes from that build and its sign-off run. The design has
three lanes (the specification's sizing parameter, chosen in lanes-01).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup at SS 0.63 V 100 C, func | 850 MHz (1.176 ns) | +24.9 ps | release-04 |
| `clk` hold at FF, func and shift | met | +9.8 ps | release-04 |
| fabric clock `hclk`, setup at SS / hold at FF | 400 MHz (2.5 ns) | +705.0 ps / +15.2 ps | release-04 |
| scan shift, setup at SS / hold at FF | 100 MHz | +4.71 ns / +9.8 ps | release-04 |
| latency, last beat to report, full load | at most 85,000 cycles | 74,490 cycles | release-04 (bench) |
| angle computation | at most 26 cycles | 24 cycles (pivot read and 23) | RTL assertion, every run |
| intake, cycles per PRB x lanes | at most 546 | 182 x 3 = 546 | release-04 (bench) |
| placed cells | about 50,000 | 71,327 with taps at placement; 69,267 routed without taps and fill (sign-off's count) | release-04 |
| utilization at the start | 54% | 54.08%, die 1.6000:1 | lanes-01 |
| die area | at most 39,755 um2 | 38,430 um2 (247.968 x 154.980 um) | release-04 |
| idle / full power, standard cells | at most 15% | 14.0% (1.827 / 13.074 mW) | power-02 |
| partial / full power, standard cells | at most 55% | 42.1% (5.500 / 13.074 mW) | power-02 |
| flops behind clock gates | at least 90% | 98.2% | release-04 |
| SLVT share | at most 25% | 11.7% | release-04 |
| static IR drop | 2% per rail | 0.26% VDD, 0.26% VSS | release-04 |
| clock skew / insertion at SS | | 50.4 ps / 352.8 ps mean | release-04 |
| DRC, LVS | clean | 0 violations; LVS by traced connectivity (the kit has no LVS deck) | release-04 |
| mutants | 26 of 30 over all modules, 85% of the control draw | 28 of 30, 85% | release-04 |
| scan flush, four-state check | pass | 16 chains pass; 8 of 8 outputs known after reset | release-04 |

The outline is frozen at a die of 247.968 x 154.980 um and a core of
243.648 x 150.660 um, computed by the floorplan script at 54% from the
three-lane synthesized netlist (lanes-01). The RTL was frozen at 9d0751c,
changed after freeze for the lane count (design review DR-20 to DR-25) and
the register file's write gate, and is frozen again at 15c68a1. CI ran
`.ci/run` in 928 s on the last stop before this release.

## Open

- The narrowest margin is hold at FF: +9.8 ps on register-to-register
  paths, which the flow repairs to a 10 ps margin. The scan inputs met hold
  by only 0.8 ps in release-03, because the flow's global-route estimate
  misreads their long wires; they are now padded after global routing.
- The placed count, 71,327 with taps, is well above the estimate of 50,000.
  The register file, the inverters that the kit's flops need and the clock
  tree set it (see the plan's Size section); the design was not cut to
  reach the estimate.
- Mutants: two survivors in the draw over all modules, a lane's last flag
  stuck at 1, whose partial results no reader takes, and an index-map bit
  that no configuration in the bench reaches. No test was found for either.
- The timing models cannot carry the 5% derate in their clock-to-output
  arcs; the integration notes give the margin to add, and at FF one output
  (`ahb_hreadyout`) is 2.8 ps on the unsafe side even with the derates
  (views-02).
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
```
