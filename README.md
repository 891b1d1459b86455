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

**Not signed off.** The whole sign-off run from a clean checkout
(release-01, commit f1db6b4) ends SIGNOFF OPEN: 27 checks pass, among them
every timing, layout, DRC, LVS, drop, power, equivalence, gate-simulation and
coverage check, and the one failing check, mutants, is on the pending list
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 850 MHz (1.176 ns) | +28.0 ps slack | release-01 |
| hold at FF | met | +4.7 ps slack | release-01 |
| fabric clock, setup and hold | 400 MHz | met (within the 36 slack items) | release-01 |
| scan shift | 100 MHz | +4.67 ns setup, +4.7 ps hold | release-01 |
| latency, last beat to report, full load | at most 85,000 cycles | 60,340 cycles | bench, commit 2b31fb9 |
| angle computation | at most 26 cycles | 24 cycles (pivot read and 23) | RTL assertion, every run |
| intake, cycles per PRB x lanes | at most 546 | 136 x 4 = 544 | bench, commit 2b31fb9 |
| placed cells | about 50,000 | 82,036 (64,310 synthesized) | route-01 |
| SLVT share | at most 25% | 9.9% of the final netlist | route-01 |
| flops behind clock gates | at least 90% | 98.3% | route-01 |
| full-load power, TT, standard cells | | 14.15 mW (59.12 mW with the SRAMs) | power-01 |
| idle / full power, standard cells | at most 15% | 13.8% | power-01 |
| partial / full power, standard cells | at most 55% | 42.3% | power-01 |
| static IR drop | 2% per rail | 0.27% VDD, 0.26% VSS | release-01 |
| scan | 16 balanced chains | 16 chains of 1,062 to 1,063 flops, flush passes | route-01 |
| utilization at the start | 54% | 53.95% | place-01 |

The outline is frozen at a die of 250.830 x 158.490 um (core 246.510 x
154.170 um, 38,004 um2), computed by the floorplan script in place-01.
RTL freeze is at commit 9d0751c.

## Open

- Mutants: 25 of 30 caught in the draw over all modules, where the bar is 26.
  Four survivors change nothing at the ports in zero-delay simulation and one
  adds a wait state that the interface allows (`signoff/pending`).
- Cell count: 82,036 placed cells against a plan of about 50,000. The RTL
  implements four lanes only (one per receive antenna in the intake), so the
  lane count could not be traded against area, and the neighbouring counts
  were not measured.
- Idle power passes its bound with little margin (13.8% against 15%).
- Hold at FF keeps 4.7 ps, and about 9,700 hold buffers went in, most on scan
  inputs.
- The timing models leave the derates out of their clock-to-output arcs; see
  [doc/integration.rst](doc/integration.rst).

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
make views       # GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC in build/views
make signoff     # the whole sign-off run and the project's own checks
```
