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

**Not signed off.** The design is now built with three lanes (the
specification's sizing parameter, chosen in lanes-01), its scan chains are
ordered by clock gate (scan-02), and the register file's entry gates sit
below one write gate. The last whole sign-off run on record, release-01, is
of the earlier four-lane design (commit f1db6b4, SIGNOFF OPEN with only
mutants open). The whole run of the current design from a clean checkout
(release-02, commit e7cc1cb) stopped after routing on a fault in the
project's own clock report, which did not expect two clock gates in series;
the report is mended (commit 03e6fcf), and that run has not been
repeated to its end. The figures below name the run and commit that gave
each one; figures from the flow are the flow's own reports, not sign-off's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns) | +14.7 ps (3 lanes, flow's final report); +23.4 ps (4 lanes, sign-off slack check) | lanes-01 route (5c80d67); scan-02 (5714d35) |
| hold at FF, func and shift | met | +9.9 ps (sign-off slack check, 4 lanes) | scan-02 (5714d35) |
| fabric clock `hclk`, setup at SS / hold at FF | 400 MHz | +772.4 ps / +8.5 ps (4 lanes) | release-01 (f1db6b4) |
| scan shift | 100 MHz | +4.58 ns setup, +9.9 ps hold (4 lanes) | scan-02 (5714d35) |
| latency, last beat to report, full load | at most 85,000 cycles | 74,490 cycles (3 lanes) | bench, commit 15c68a1 |
| angle computation | at most 26 cycles | 24 cycles (pivot read and 23) | RTL assertion, every run |
| intake, cycles per PRB x lanes | at most 546 | 182 x 3 = 546 | bench, commit 15c68a1 |
| placed cells | about 50,000 | 71,237 with taps at placement (75,857 at four lanes) | lanes-01 (4cd8090) |
| routed cells | | 82,080 with taps (3 lanes, before scan-02); scan-02 took 4-lane routed cells from 82,029 to 75,186 | lanes-01, scan-02 |
| idle / full power, standard cells | at most 15% | 14.7% (1.949 / 13.302 mW, 3 lanes with the write gate) | power check, commit f636e3e |
| partial / full power, standard cells | at most 55% | 42.8% (5.778 / 13.508 mW, 3 lanes before the write gate) | power check, commit 5c80d67 |
| flops behind clock gates | at least 90% | 98.2% (3-lane synthesis) | lanes-01 |
| SLVT share | at most 25% | 9.9% (4 lanes) | release-01 |
| static IR drop | 2% per rail | 0.27% VDD, 0.26% VSS (4 lanes) | release-01 |
| mutants | 26 of 30 over all modules | 28 of 30 over all modules, control draw passes (3-lane RTL) | coverage and mutants check, commit 15c68a1 |
| utilization at the start | 54% | 54.08%, die 1.6000:1 | lanes-01 |

The outline is frozen at a die of 247.968 x 154.980 um (38,430 um2, 1.6:1)
and a core of 243.648 x 150.660 um, computed by the floorplan script at 54%
from the three-lane synthesized netlist (lanes-01). The RTL was frozen at
9d0751c and changed after freeze for the lane count (design review DR-20 to
DR-25) and the register file's write gate.

## Open

- The whole sign-off run of the current design has not completed: release-02
  stopped in the clock report after routing (see Status). Timing, IR drop,
  DRC, LVS and power of the current three-lane design with the scan order of
  scan-02 are not yet signed off; the figures above come from the runs named.
- Mutants pass on the three-lane RTL (28 of 30). The two survivors in the
  draw over all modules are a lane's last flag stuck at 1, whose partial
  results no reader takes, and an index-map bit that no configuration in the
  bench reaches; no test was found for either.
- Cell count: 71,237 placed cells at three lanes against about 50,000 planned.
  The register file (6,443 flops), the sample buffer and the inverters that
  the kit's scan flops need set most of it (lanes-01).
- Idle power passes its bound with 0.3 points to spare at three lanes.
- After scan-02, hold buffers on data inputs rose (263 to 1,590), and the
  clock tree's insertion moves between 348 and 399 ps at SS with small
  placement changes.
- The timing models cannot carry the 5% derate in their clock-to-output arcs;
  the integration notes give the margin to add.
- The GDS holds an empty cell for each SRAM, because the kit ships no layout
  for `fakeram_256x128`.

## Tools

The project needs the installed `signoff` command (its verdict is the only
sign-off), the synthesis, place-and-route, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

## Use

```
make test        # model tests, the testbench in Verilator, sign-off lock, design and bench
make place       # synthesis, floorplan, power grid, scan, placement
make final       # clock tree, routing, GDS
make views       # GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner, stand-alone SDC in build/views
make views-readback  # read the views back as chip integration would
make signoff     # the whole sign-off run and the project's own checks
```
