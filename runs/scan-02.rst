scan-02: scan chains ordered by clock gate
==========================================

route-01 carried 9,697 hold buffers, 9,290 of them on scan inputs. The
chains were ordered by strip and serpentine before the clock tree existed,
so consecutive flops sat under different clock gates and branches, and each
shift hop carried the skew between two branches plus the 5% OCV on about
340 ps of insertion.

``flow/scan_stitch.tcl`` now groups the flops by the clock gate that drives
them, orders the groups along a 32-column serpentine so that each chain
starts and ends near its pins on the south edge, and orders the flops of a
group by position. Flops whose output starts a path with under 100 ps of
setup slack get short hops, because longer hops there cost setup. No lockup
latch or chain end takes its data from a synchronizer's first stage. After
the tree, 97% of hops share a clock gate and 86% a leaf buffer. The hold
repair after the tree may use the kit's delay cells (HB1xp67 to HB4xp67),
which the platform's list bars with every fractional-drive cell.

The figures below are for the four-lane design, rebuilt before and after on
the same outline (hold buffers by ``flow/report_hold.tcl`` at the routed
stage with extracted parasitics; slack from ``signoff run --only
slack,electrical,crossings,clocks,structure``, all five passing at scan-02).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - scan-02
   * - hold buffers
     - 9,697
     - 2,339
   * - on scan inputs
     - 9,290
     - 444
   * - on data inputs
     - 263
     - 1,590
   * - other
     - 144
     - 305
   * - cells without fill, decap and taps
     - 82,029
     - 75,186
   * - worst hold at FF, func and shift
     - +4.7 ps
     - +9.9 ps
   * - worst setup at SS, func
     - +28.0 ps
     - +23.4 ps
   * - standard-cell leakage at TT
     - 73.2 uW
     - 67.0 uW

Open: hold buffers on data inputs rose at each of three placement densities
tried (0.547, 0.55, 0.553); they sit on the input ports, whose registers the
tree clocks later than the mean, and on crossings in shift mode. The repair
after global routing still uses plain buffers, because the flow's global
route step applies the platform's list of barred cells again. The tree's
insertion moves between 348 and 399 ps at SS from small changes in the
placement, and no setting of the tree builder that was tried lowered it.
