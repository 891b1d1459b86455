release-03: whole sign-off run of the three-lane design
=======================================================

A clean clone of commit 01c17a3 (three lanes, chains ordered by clock gate,
the register file's write gate) with an empty build folder ran synthesis and
``make signoff-record``. The verdict was SIGNOFF FAIL on one item. Every
other check passed, mutants included (28 of 30 over all modules, 85% of
the control draw)::

    FAIL  electrical   12 of 13 items passed, 369 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: est_data[52], est_data[69], est_data[70], est_data[73]
    SIGNOFF FAIL ouidah_csi (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of that run, which the later runs are compared with:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-03
   * - setup at SS, func
     - +24.8 ps
   * - hold at FF, func and shift
     - +0.8 ps (scan_in[6] to the first flop of its chain)
   * - hold at FF, register to register
     - +10.0 ps
   * - placed cells (sign-off's count)
     - 69,240
   * - utilization after routing
     - 60.3%
   * - wire
     - 693,939 um
   * - static IR drop
     - 0.26%
   * - clock skew, insertion at SS
     - 50.0 ps, 353.2 ps
   * - standard-cell power (``make power-ratio``): full, partial, idle
     - 13.077, 5.501, 1.828 mW (idle 14.0%, partial 42.1%)

Port buffers
------------

The four inputs had lost their buffers in the repair that runs inside
timing-driven global placement (``3_3_place_gp``): ``buffer_ports`` put 164
input buffers in, and the placement's repair took four of them out again.
Putting the buffers back before the setup repair after placement, and
keeping them from later repairs, changed the placement enough that the
trial run ended at -30.6 ps of setup in the flow's final report, on a lane
path that the hold repair had lengthened. The buffers therefore go back
after the last repair, at the end of global routing
(``flow/port_repair.tcl``), where only the new cells and their nets are
placed and routed. On the tree of release-03 the flow's final report then
read setup +12.2 ps and hold +10.2 ps, against +11.2 and +10.2.

Hold at the scan inputs
-----------------------

The sign-off slack check on that database then failed hold by 0.2 ps at
FF, from ``scan_in[6]`` to the first flop of its chain. In release-03 the
same path had met by 0.8 ps. The global-route estimate read it as +46 ps:
the estimate put 4.9 and 8.1 fF on the two nets from the pin, where the
extraction gives 3.3 and 4.1 fF, so the data path read 68 ps against 47 ps
in sign-off. A scan input's first flop can lie anywhere in the block, so its
wire is long and the error is large. The script now pads every input whose
hold slack at the fast corner is under 20 ps, and every scan input under
80 ps, with ``HB1xp67`` delay cells in front of its buffer, as long as its
setup slack stays over 100 ps. On the tree of release-03 that added 23
cells on 16 inputs, and the sign-off slack check read setup +24.9 ps and
hold +9.8 ps, with the port buffers passing (``signoff run --only
electrical,slack``, commit 6a71edd).

The verdict lines are in ``runs/excerpts/release-03_verdict.txt``, and the
release-03 path from ``scan_in[6]`` at +0.8 ps is in
``runs/excerpts/release-03_hold_scan_in.txt``. The trial databases were not
kept as runs.
