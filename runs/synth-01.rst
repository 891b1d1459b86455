synth-01: first synthesis of the full RTL
=========================================

The first synthesis of the complete RTL at SS, with registers kept and the
instantiated clock gates, gave 64,317 cells including the seven SRAMs, 17,005
flops and 300 clock gates, in 45 s on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 64,317
   * - flops
     - 17,005
   * - flops behind a clock gate
     - 98.3%
   * - SLVT cells
     - 8.9% (RVT 70.6%, LVT 20.5%)
   * - standard-cell area
     - 10,672 um2
   * - worst setup slack, layout estimate
     - +7 ps

The count is well above the plan's 50,000 placed cells. Two things set it:
ASAP7's flops have only an inverted output, so most registers cost a second
cell, and the register file alone holds 6,443 flops for A, V and the
projection's Y. The four 24 x 18 complex lanes take about 19,000 cells.

LANES was not varied. The intake maps one lane to each receive antenna, so
the RTL supports LANES = 4 only, and the neighbouring counts that the plan
asks for were not measured. This stays open.

With ideal clocks and unbuffered wide nets the synthesis timer reads
-176 ps. Every one of those endpoints lies in the angle unit, whose
three-iterations-a-cycle CORDIC has nets of fanout 29 to 77; placement with
repair closes them (place-01).
