release-01: whole sign-off run from a clean checkout
====================================================

A clean clone of commit f1db6b4 with an empty build folder ran synthesis and
``make signoff-record``: floorplan to GDS, the hand-off views and the whole
sign-off run with ``--record``. The verdict is SIGNOFF OPEN: 27 checks
passed, and the only failing check, mutants, is on the pending list.

::

    OPEN  mutants      1 of 2 items passed, 1433 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ouidah_csi (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rebuilt layout gave the same figures as route-01 to the last digit
(setup slack 27.957 ps, hold slack 4.692 ps, 729,586 um of wire), so the
committed scripts reproduce the layout that signoff-01 judged. Against
signoff-01, structure now passes with its ``[[allow]]`` entries and the
record holds the run's figures in ``runs/signoff.csv``. The verdict lines are
in ``runs/excerpts/release-01_verdict.txt``.
