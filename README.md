# Ouidah-CSI

Ouidah-CSI is the Type II CSI codebook searcher of a 5G NR handset modem. It
turns a stream of CSI-RS channel estimates (up to 16 dual-polarized ports,
four receive antennas, 18 subbands) into the Type II precoder report of
TS 38.214 clause 5.2.2.2.3 for rank 1 or 2. It is one flat ASAP7 macro,
`ouidah_csi`, with a 400 MHz AHB-Lite configuration port and seven 256x128
SRAMs. One layout is signed off in two speed grades, `ouidah_csi` with the
core clock at 850 MHz and `ouidah_csi_1ghz` at 1 GHz.

![Routed layout of release 1.4](doc/images/ouidah_csi_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the interface in
[doc/interface.rst](doc/interface.rst), the width analysis in
[doc/widths.rst](doc/widths.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the runs in [runs/](runs/README.rst).

## Status

**Release 1.4 is signed off: commit 4fa6628, run release-08, SIGNOFF PASS at
both levels in the release runs (`signoff run signoff/NAME.toml --release`,
30 passed each, nothing open).** Its layout is built from the design files
of commit 3531a22; the later commits change documents, records, cases and
tests, and one comment in `flow/port_repair.tcl`. The record is [runs/release-1.4.rst](runs/release-1.4.rst),
with the recorded figures in `runs/signoff.csv` and the verdicts in
`runs/excerpts/release-1.4_release.txt`. Every figure below is release-08's.

Release 1.4 mends two faults of release 1.3. The covariance is now the
transmit covariance, the sum over antennas of conj(h[i][a]) h[j][a], so a
report names the channel's beam and not its mirror image
(runs/conjugate-01.rst). The SRAM's setup and hold checks are derated by 10%
as well as its delays, so every SRAM input is timed against 55 ps of setup
and hold (DR-12).

The RTL was frozen at commit 4382986. Since then commit 9ca2835 added a
reason and a simulation-only assertion beside each of the six array reads
that synthesis flags (beam selection, the covariance banks, the eigen engine
and the register file), commit 5ec8e3f made beam selection's idle compare
lane 0, so that the read stays inside its array, and commit 4a76de6 swapped
the intake's operands at the operand select, so that the covariance takes
conj(h[i][a]) h[j][a]. No other commit changed `rtl/`.
A local run of `.ci/run` with an empty HOME on a clean clone of 312bd87
passed in 27 min 49 s; the commits after it change only the plan and the
README.

## Targets

| Target | Limit, 850 MHz | Limit, 1 GHz | Release 1.4, 850 MHz | Release 1.4, 1 GHz | Source (release-08) |
|---|---|---|---|---|---|
| `clk` setup at SS (0.63 V, 100 C), func | 1.176 ns, 35 ps uncertainty | 1.000 ns, 35 ps | +199.8 ps | +23.8 ps | sign-off `slack` |
| `clk` hold, func and shift | 8 ps uncertainty, met at FF | same | +6.1 ps at FF, +8.8 ps at SS | same | sign-off `slack` |
| `hclk` setup at SS / hold at FF | 2.5 ns, 75 / 8 ps | same | +649.6 / +12.5 ps | same | sign-off timing tables |
| uncertainty applied | as above | as above | every corner and mode | same | sign-off `sdc` |
| SRAM inputs, setup at SS / hold at FF | 55 ps setup and hold (10% on the view's 50 ps) | same | +333.5 / +18.1 ps | +157.5 / +18.1 ps | sign-off timing tables |
| estimate stream, setup at SS (in / out) | 470 ps outside | same | +218.0 / +381.6 ps | +42.0 / +205.6 ps | sign-off timing tables |
| report stream, setup at SS (in / out) | 530 ps outside | same | +332.4 / +367.3 ps | +156.4 / +191.3 ps | sign-off timing tables |
| AHB-Lite, setup at SS (in / out) | 1.25 ns outside | same | +649.6 / +681.2 ps | same | sign-off timing tables |
| port hold at FF, every interface | met | met | met, inputs +6.7 ps or more, outputs +57.0 ps or more | same | sign-off `slack` |
| skew at port registers, `clk` at SS | 58.8 ps | 50 ps | 18.2 ps | 18.2 ps | sign-off `clocks` |
| crossings and asynchronous inputs | one capturing period | 1.000 ns | +827.9 ps | +126.5 ps | sign-off timing tables |
| scan shift at 100 MHz, setup SS / hold FF | met | met | +4.76 ns / +6.1 ps | same | sign-off `slack` |
| scan chains | 16, balanced | same | 16 of 1,038 or 1,039 flops, every chain flushed | same | `make scan-flush` |
| outline | rectangle, 1.6:1, long side east-west | same | 247.968 x 154.980 um, 1.600:1, frozen | same | sign-off `frozen` |
| die area | at most 39,755 um2 | at most 38,431 um2 | 38,430 um2 | same | sign-off `goals` |
| starting utilization | 54% | 54% | 54.7% of the frozen core | same | `make utilization` |
| pin edges | est west, report east, AHB north, clocks, reset, scan south | same | 112 west, 68 east, 94 north, 37 south, as frozen | same | `make views-readback` |
| layers | signals M1 to M7, power M8 and M9 | same | no signal above M7, supply pins on M8 and M9 | same | sign-off `routing` |
| static IR drop per rail (SRAM 4.0 / 4.7 mW) | 2% | 2% | 0.29% VDD, 0.42% VSS | 0.34% VDD, 0.49% VSS | sign-off `ir` |
| slew, capacitance | 320 ps, 23.04 fF | same | 0 pins over | same | sign-off `electrical` |
| SLVT share | at most 25% | same | 17.0% | same | `make final-checks` |
| latency, last beat to report | fixed, at most 85,000 cycles | same | 74,490 cycles at full load | same | sign-off `bench` |
| angle computation | at most 26 cycles | same | 24 cycles | same | RTL assertion, every bench run |
| intake, cycles per PRB x lanes | 544 / lanes (at most 546) | same | 181, 181 and 182 in turn, 544 / 3 on average, at most 182 x 3 = 546 | same | sign-off `goals`, `make ports` (runs/ports-01.rst) |
| idle / full standard-cell power at TT | at most 15% | same | 5.8% (0.790 / 13.714 mW) | 5.4% (0.873 / 16.080 mW) | `make power-ratio` |
| partial / full | at most 55% | same | 36.4% (4.989 mW) | 36.2% (5.818 mW) | `make power-ratio` |
| flops behind clock gates | at least 90% | same | 99.4% | same | `make final-checks` |
| placed cells | about 50,000 | same | 68,728 routed without taps and fill, 61,632 at synthesis | same | sign-off figures |
| DRC, LVS | clean | same | 0 violations, LVS by traced connectivity with 0 opens or shorts | same | sign-off `drc`, `lvs` |
| bit-exact reports | against the model | same | 12 of 12 bench runs, also on the synthesized and final netlists | same | sign-off `bench`, `gatesim` |
| four-state check | control outputs known after reset | same | 8 of 8 | same | `make xcheck` |
| equivalence with the RTL | proved | same | proved but for 718 of 50,911 points, which pass 64 random runs of 20,000 cycles | same | sign-off `rtl`, `equiv` |
| line and branch coverage | 90% | same | 98.5%, 98.0% | same | sign-off `coverage` |
| mutants caught, all / control draw | 85% / 70% | same | 93.3% / 85% (28 of 30, 17 of 20) | same | sign-off `mutants` |

Port rows give the worst path of each interface. An input's figure is that of the worst endpoint whose worst path starts at the interface (runs/release-1.4.rst). Full-load standard-cell power is 13.714 mW at 850 MHz and 16.080 mW at 1 GHz. SRAM timing, power and IR drop rest on the macro's typical-only view and are estimates.

## Open

- Clock-tree aims missed: mean insertion at SS 337.4 ps against 270 ps, 8 to 10 cells from the `clk` port against fewer than nine (161 registers at 10), 11 single-load buffers (`make clock-plan`, runs/release-1.4.rst).
- Release 1.1's aims missed and not met since: full-load power 5% below release 1.0, cells 10% fewer (runs/release-1.1.rst).
- Synthesis gives the clock gates' clock pins latencies that reach their registers (DR-40, doc/design_review.rst).
- Scan capture is not signed off. The test program must pulse one clock per capture cycle or mask the crossing registers (DR-31).
- At 850 MHz and SS a slice-3 grid write can take one `hclk` cycle more than the bench's count, and at TT the crossing margin keeps 2 ps for skew and jitter (doc/interface.rst).
- The locked run `gridwrite` does not decide a write in a first beat's cycle, but run `gridmeet` does (DR-45).
- The `rtl` check rests 718 of the lanes' product bits on random cycles, while `make equiv` proves the placed netlist (runs/release-1.4.rst).
- Five mutant survivors, each worked in doc/design_review.rst (Mutant survivors).
- Hold cells stay on input ports (runs/hold-01.rst).
- The timing models are compared with the netlist on output arcs only, with least margins of 0.09 ps (doc/integration.rst).
- The GDS holds an empty cell for each SRAM, since the kit has no SRAM layout (doc/integration.rst, SRAM).
- The placed count is well above the estimate, and the design was not cut to reach it (doc/plan.rst, Size).
- The 1 GHz limits count 4.7 mW per active SRAM where 4 mW scaled is 4.706 mW (DR-38).

## Releases

| Release | Commit | Run | Change | Record |
|---|---|---|---|---|
| 1.4 | 4fa6628 | release-08 | covariance conj(h[i][a]) h[j][a], so reports name the channel's beam; SRAM setup and hold checks derated by 10% | [release-1.4](runs/release-1.4.rst) |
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
make ports            # port timing of the RTL behind the interface's figures (runs/ports-01.rst)
make clock-plan       # the clock tree's aims on the final netlist
make excerpts RUN=name  # worst paths and clock report of each level, for runs/excerpts
```
