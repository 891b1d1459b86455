lanes-01: three lanes against four
==================================

The lane count is the specification's sizing parameter, three to six lanes,
chosen as the count whose placed cell count comes nearest 50,000. Five and
six lanes are not offered, because one subband's read-modify-write holds its
bank for 136 cycles a PRB and those counts would need 109 and 91 (see the
plan's Datapath section). We synthesized and placed the RTL at three and at
four lanes with the same flow settings, and with the outline computed at 54%
starting utilization with the die at 1.6:1 for each netlist (commit 4cd8090,
the four-lane netlist from ``make synth``, the three-lane one from
``make synth LANES=3``, each placed with ``make place DIE_AREA= CORE_AREA=``
in its own build folder). Latency and cycles per PRB come from the bench at
each count and equal the plan's formula.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 3 lanes
   * - synthesized cells (registers)
     - 64,367 (16,990)
     - 60,178 (16,607)
   * - standard-cell area at synthesis
     - 20,290 um2
     - 19,654 um2
   * - outline (die, 1.6:1)
     - 251.856 x 157.410 um
     - 247.968 x 154.980 um
   * - placed cells with taps (detailed placement)
     - 75,857
     - 71,237
   * - setup at SS after detailed placement, before the tree
     - -32.8 ps
     - -19.0 ps
   * - latency at full load
     - 60,340 cycles
     - 74,490 cycles
   * - cycles per PRB at 16 ports (x lanes)
     - 136 (544)
     - 182 (546)

Three lanes come nearest 50,000 placed cells, and every timing and latency
target holds, so the design is built with three. The saving is smaller than
a lane's share suggests: the register file (6,443 flops), the sample buffer
and the inverters that the kit's scan flops need (they have only an inverted
output) set most of the count, and the three-lane intake adds about 800
cells of its own to combine an entry's two partial sums. The placed count
stays well above 50,000 for that reason, and the design was neither padded
nor cut to reach it.

Routed at three lanes (``make final``, commit 5c80d67, outline frozen from
the three-lane netlist above): 82,080 cells with taps, setup +14.7 ps and
hold +6.5 ps in the flow's final report, 0 router violations. About 9,100
of those cells came in as hold buffers at global route, most of them on
scan inputs (see scan-02).

Power at three lanes
--------------------

The power workloads now run one occasion every 102,000 core cycles (120 us),
the shortest period in which a full-load occasion at three lanes (144 PRBs
of 182 cycles, then the 74,490-cycle latency and the report) fits. The power
check on that routed design (``make power-ratio``, commit 5c80d67) gave::

    standard-cell power: full 13.508 mW, partial 5.778 mW, idle 2.085 mW
    idle / full 0.154 (at most 0.15)
    partial / full 0.428 (at most 0.55)
    FAIL

Idle power is the clock tree up to the clock gates and the gates
themselves: 1.53 mW of the 2.09 mW is clock. The longer occasion spreads the
same work over more cycles, so full-load power fell by less than the idle
share allows. The fix went to the cause: the 128 register-file entry gates
now hang below one gate that opens only in a cycle with a write, so between
occasions the clock stops above them (power-02).
