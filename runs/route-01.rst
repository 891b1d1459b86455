route-01: clock tree, routing and GDS
=====================================

The first full pass took the placed design through the clock tree, global
and detailed routing, the final report and the GDS merge in about four and a
half minutes on eight threads. Timing below is the sign-off command's, with
extracted parasitics and 5% derates (signoff-01).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree and repair
     - ``clk`` 328 to 369 ps of insertion at placement estimates, 468 setup
       buffers and 6,947 hold buffers
   * - global route and repair
     - 195 tracks on 189 gcell edges over the derated capacity, all beside
       free tracks; 2,749 more hold buffers
   * - detailed route
     - 0 router violations, 0 antenna violations, 729,586 um of wire
   * - final
     - 82,036 placed cells, 13,523 um2 of cells, 61.8% utilization

SRAM clocks
-----------

The tree builder would have put the seven SRAMs on a macro tree of their
own. The flow instead holds their clock pins off the tree and hangs each on
the register tree afterwards through its own buffer, at the tap that arrives
45 ps before the registers' mean at FF. At sign-off no hold buffer sits on
an SRAM input, and the clock-pin slew is 31.6 ps at TT against the 60 ps
limit. A first try with a larger buffer slowed one branch and spread
``clk`` by 145 ps; the smaller buffer and taps only on strong drivers brought
it back to 38 ps.

First sign-off timing
---------------------

The first ``slack,electrical,clocks`` run on the routed design found two
faults:

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[11], scan_out[7]
    fail hold/shift/FF: -0.023735 ns (at least 0), u_ahb.snapshot[5]$_DFF_P_/QN to u_ahb.cfg_data_q[5]$_DFF_P_/D; 119 of 35269 endpoints miss

Shift mode times ``clk`` and ``hclk`` as one clock, so paths between the two
trees had a hold check that the functional repair never saw. The repair after
the tree and after global route now covers the shift mode too, and every scan
output gets a kept buffer. After both fixes slack and electrical passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - route-01
   * - hold, shift, FF
     - -23.7 ps
     - +4.7 ps
   * - ports without a buffer
     - 2
     - 0
   * - setup, func, SS
     - +25.3 ps
     - +28.0 ps

Open after this run: about 9,700 hold buffers went in, 8,256 of them on scan
inputs between flops that sit on differently timed branches of the tree.
Hold at FF keeps only 4.7 ps. Excerpts of the reports are in
``runs/excerpts/``.
