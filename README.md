# Ouidah-CSI

Ouidah-CSI is the Type II CSI codebook searcher of a 5G NR handset modem. It
turns a stream of CSI-RS channel estimates (up to 16 dual-polarized ports,
four receive antennas, 18 subbands) into the Type II precoder report of
TS 38.214 clause 5.2.2.2.3 for rank 1 or 2. It is one flat ASAP7 macro,
`ouidah_csi`, with a 400 MHz AHB-Lite configuration port and seven 256x128
SRAMs. One layout is signed off in two speed grades, `ouidah_csi` with the
core clock at 850 MHz and `ouidah_csi_1ghz` at 1 GHz.

![Routed layout of release 1.3](doc/images/ouidah_csi_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the interface in
[doc/interface.rst](doc/interface.rst), the width analysis in
[doc/widths.rst](doc/widths.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the runs in [runs/](runs/README.rst).

## Status

**Release 1.3 is signed off: commit 1579a18, run release-07, SIGNOFF PASS at
both levels in the release runs (`signoff run signoff/NAME.toml --release`,
30 passed each, nothing open).** Its design files are those of commit
7f9e110. The record is [runs/release-1.3.rst](runs/release-1.3.rst), with
the recorded figures in `runs/signoff.csv` and the verdicts in
`runs/excerpts/release-1.3_release.txt`. Every figure below is release-07's (commit 1579a18).
The commits after 1579a18 add documents, records and checks (`make
clock-plan`, the gating check at four lanes) and correct one comment in
`flow/port_repair.tcl`, and none changes the RTL or how the layout is built.

The RTL was frozen at commit 4382986. Since then
commit 9ca2835 added a reason and a simulation-only assertion beside each of
the six array reads that synthesis flags (beam selection, the covariance
banks, the eigen engine and the register file), and commit 5ec8e3f made beam
selection's idle compare lane 0, so that the read stays inside its array.
No other commit changed `rtl/`. A local run of `.ci/run` with an empty
HOME on a clean clone of 074ab51 passed in 27 min 33 s.

## Targets

| Target | Limit, 850 MHz | Limit, 1 GHz | Release 1.3, 850 MHz | Release 1.3, 1 GHz | Source (release-07) |
|---|---|---|---|---|---|
| `clk` setup at SS (0.63 V, 100 C), func | 1.176 ns, 35 ps uncertainty | 1.000 ns, 35 ps | +187.1 ps | +11.1 ps | sign-off `slack` |
| `clk` hold, func and shift | 8 ps uncertainty, met at FF | same | +8.3 ps at FF, +29.5 ps at SS | same | sign-off `slack` |
| `hclk` setup at SS / hold at FF | 2.5 ns, 75 / 8 ps | same | +714.4 / +13.1 ps | same | sign-off timing tables |
| uncertainty applied | as above | as above | every corner and mode | same | sign-off `sdc` |
| estimate stream, setup at SS (in / out) | 470 ps outside | same | +188.4 / +417.2 ps | +12.4 / +241.2 ps | sign-off timing tables |
| report stream, setup at SS (in / out) | 530 ps outside | same | +272.8 / +357.0 ps | +96.8 / +181.0 ps | sign-off timing tables |
| AHB-Lite, setup at SS (in / out) | 1.25 ns outside | same | +741.6 / +714.4 ps | +724.1 or more / +714.4 ps | sign-off timing tables |
| port hold at FF, every interface | met | met | met, outputs +51.7 ps or more | same | sign-off `slack` |
| skew at port registers, `clk` at SS | 58.8 ps | 50 ps | 18.6 ps | 18.6 ps | sign-off `clocks` |
| crossings and asynchronous inputs | one capturing period | 1.000 ns | +818.8 ps | +63.9 ps | sign-off timing tables |
| scan shift at 100 MHz, setup SS / hold FF | met | met | +4.71 ns / +8.3 ps | same | sign-off `slack` |
| scan chains | 16, balanced | same | 16 of 1,038 or 1,039 flops, every chain flushed | same | `make signoff` |
| outline | rectangle, 1.6:1, long side east-west | same | 247.968 x 154.980 um, 1.600:1, frozen | same | sign-off `frozen` |
| die area | at most 39,755 um2 | at most 38,431 um2 | 38,430 um2 | same | sign-off `goals` |
| starting utilization | 54% | 54% | 54.7% of the frozen core | same | `scripts/utilization.py` |
| pin edges | est west, report east, AHB north, clocks, reset, scan south | same | 112 west, 68 east, 94 north, 37 south, as frozen | same | `make views-readback` |
| layers | signals M1 to M7, power M8 and M9 | same | no signal above M7, supply pins on M8 and M9 | same | sign-off `routing` |
| static IR drop per rail (SRAM 4.0 / 4.7 mW) | 2% | 2% | 0.26% VDD, 0.26% VSS | 0.31% VDD, 0.31% VSS | sign-off `ir` |
| slew, capacitance | 320 ps, 23.04 fF | same | 0 pins over | same | sign-off `electrical` |
| SLVT share | at most 25% | same | 17.4% | same | `make signoff` |
| latency, last beat to report | fixed, at most 85,000 cycles | same | 74,490 cycles at full load | same | sign-off `bench` |
| angle computation | at most 26 cycles | same | 24 cycles | same | RTL assertion, every bench run |
| intake, cycles per PRB x lanes | 544 / lanes (at most 546) | same | 182 x 3 = 546 | same | sign-off `goals` |
| idle / full standard-cell power at TT | at most 15% | same | 5.5% (0.728 / 13.262 mW) | 5.2% (0.803 / 15.552 mW) | `make signoff` |
| partial / full | at most 55% | same | 36.5% (4.842 mW) | 36.3% (5.648 mW) | `make signoff` |
| flops behind clock gates | at least 90% | same | 99.4% | same | `make signoff` |
| placed cells | about 50,000 | same | 69,298 routed without taps and fill, 61,837 at synthesis | same | sign-off figures |
| DRC, LVS | clean | same | 0 violations, LVS by traced connectivity with 0 opens or shorts | same | sign-off `drc`, `lvs` |
| bit-exact reports | against the model | same | 12 of 12 bench runs, also on the synthesized and final netlists | same | sign-off `bench`, `gatesim` |
| four-state check | control outputs known after reset | same | 8 of 8 | same | `make signoff` |
| equivalence with the RTL | proved | same | proved but for 719 of 50,911 points, which pass 20,000 random cycles | same | sign-off `rtl`, `equiv` |
| line and branch coverage | 90% | same | 98.5%, 98.0% | same | sign-off `coverage` |
| mutants caught, all / control draw | 85% / 70% | same | 93.3% / 85% | same | sign-off `mutants` |

Port rows give the worst path of each interface. An input's figure is that of the worst endpoint whose worst path starts at the interface (runs/release-1.3.rst, Every target). Full-load standard-cell power is 13.262 mW at 850 MHz and 15.552 mW at 1 GHz. SRAM timing, power and IR drop rest on the macro's typical-only view and are estimates.

## Open

- Clock-tree aims of release 1.3 missed: mean insertion at SS 363.8 ps against 270 ps, 9 to 11 cells from the `clk` port against fewer than nine, 61 single-load buffers (runs/release-1.3.rst).
- Release 1.1's aims missed and not met since: full-load power 5% below release 1.0, cells 10% fewer (runs/release-1.1.rst).
- Synthesis gives the clock gates' clock pins latencies that reach their registers (DR-40, doc/design_review.rst).
- Scan capture is not signed off. The test program must pulse one clock per capture cycle or mask the crossing registers (DR-31).
- At 850 MHz and SS a slice-3 grid write can take one `hclk` cycle more than the bench's count (doc/interface.rst).
- The locked run `gridwrite` does not decide a write in a first beat's cycle, but run `gridmeet` does (DR-45).
- The `rtl` check rests 719 of the lanes' product bits on random cycles, while `make equiv` proves the placed netlist (runs/release-1.3.rst).
- Five mutant survivors, each worked in doc/design_review.rst (Mutant survivors).
- Hold cells stay on input ports (runs/hold-01.rst).
- The timing models are compared with the netlist on output arcs only, with least margins of 0.04 ps at SS (doc/integration.rst).
- The GDS holds an empty cell for each SRAM, since the kit has no SRAM layout (doc/integration.rst, SRAM).
- The placed count is well above the estimate, and the design was not cut to reach it (doc/plan.rst, Size).
- The 1 GHz limits count 4.7 mW per active SRAM where 4 mW scaled is 4.706 mW (DR-38).

## Releases

| Release | Commit | Run | Change | Record |
|---|---|---|---|---|
| 1.3 | 1579a18 | release-07 | `FAx1` allowed again, scan stitch by clock group, hold repair only under 12 ps: 12.5% less full-load power, 10.4% fewer cells | [release-1.3](runs/release-1.3.rst) |
| 1.2 | 608a0b8 | release-06 | 1 GHz grade on release 1.1's outline, LVT clock tree | [release-1.2](runs/release-1.2.rst) |
| 1.1 | 7fbd61a | release-05 | core branch clock gate and clock gates at drive 4 for idle power | [release-1.1](runs/release-1.1.rst) |
| 1.0 | 1d663b2 | release-04 | first signed-off layout at 850 MHz | [release-1.0](runs/release-1.0.rst) |

## Tools

The project needs the installed `signoff` command (only its verdict signs off), the synthesis, layout, simulation and equivalence tools of [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout, Python 3 with numpy and pytest, and ImageMagick for `make readme-picture`.

## Use

```
make test             # model tests, testbench, run gridmeet, sign-off lock, design and bench
make place            # synthesis, floorplan, power grid, scan, placement
make final            # clock tree, routing, GDS
make views            # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/views
make views-readback   # the views read back with the 850 MHz constraints (-1ghz: 1 GHz)
make signoff          # both levels' whole sign-off runs and the project's own checks
make gating-check     # every bench run with the core branch gate working and held open
make clock-plan       # the clock tree's aims on the final netlist
make excerpts RUN=name  # worst paths and clock report of each level, for runs/excerpts
```
