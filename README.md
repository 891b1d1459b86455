# Ouidah-CSI

Ouidah-CSI is the Type II CSI codebook searcher of a 5G NR handset modem. It
turns a stream of CSI-RS channel estimates (up to 16 dual-polarized ports,
four receive antennas, 18 subbands) into the Type II precoder report of
TS 38.214 clause 5.2.2.2.3: beam group and beam selection, strongest
coefficient, wideband and subband amplitudes and phases for rank 1 or 2. It is
hardened as one flat ASAP7 macro, `ouidah_csi`, with a core clock of 850 MHz,
a 400 MHz AHB-Lite configuration port and seven 256x128 SRAMs.

The specification is [doc/plan.rst](doc/plan.rst), the interface
[doc/interface.rst](doc/interface.rst).

## Status

The design is not signed off. The layout has not reached routing yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 850 MHz (1.176 ns) | not yet measured | |
| fabric clock | 400 MHz | not yet measured | |
| latency, last beat to report | at most 85,000 cycles | not yet measured | |
| intake, cycles per PRB x lanes | at most 546 | not yet measured | |
| placed cells | about 50,000 | not yet measured | |
| SLVT share | at most 25% | not yet measured | |
| flops behind clock gates | at least 90% | not yet measured | |
| idle / full power | at most 15% | not yet measured | |
| partial / full power | at most 55% | not yet measured | |
| static IR drop | 2% per rail | not yet measured | |

## Tools

The project needs the installed `signoff` command (its verdict is the only
sign-off), the synthesis, place-and-route, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and Python 3 with numpy and pytest.

## Tests

```
make test
```

runs the model's tests, the testbench runs in Verilator and the sign-off
command's lock, design and bench checks.
