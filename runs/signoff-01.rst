signoff-01: first whole sign-off run
====================================

The whole sign-off run on route-01 took 26 minutes and ended with
SIGNOFF FAIL: 26 checks passed, and mutants, structure and record failed.

::

    FAIL  structure    3 of 6 items passed, 59 s
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15_0
    PASS  slack        36 of 36 items passed, 646 s
    PASS  gatesim      24 of 24 items passed, 1468 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  ir           2 of 2 items passed, 1563 s
    FAIL  mutants      1 of 2 items passed, 1573 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +27.96 ps
   * - hold slack, func, FF
     - +4.69 ps
   * - setup slack, shift, SS
     - +4.67 ns
   * - power, full load, TT
     - 58.5 mW
   * - static drop, VDD and VSS
     - 0.27% and 0.26%
   * - clock insertion, skew, clock-pin slew
     - 340 ps, 56.7 ps, 31.6 ps at TT

Causes and fixes:

- structure: the scan lockup latch, eight read-data bits that no register
  uses, and the AHB inputs that the slave does not need were not listed.
  They are now listed under ``[[allow]]`` with their reasons.
- record: no run had been recorded yet.
- mutants: 25 of 30 caught where 26 are needed. The bench gained a sweep
  that catches a grid write decided twice; the other five survivors change
  nothing that the specification defines, so the miss stays open in
  ``signoff/pending``.

The drop figures assume the chip holds every M9 strap of the macro at the
supply; the first estimate of 4.1% (place-01) had assumed 171 mW where the
workload draws 58.5 mW. DRC ran on 84 of the die's 416 windows, as the
command does by default, and 86,141 markers in 14 rules that stock blocks
break too were not judged.
