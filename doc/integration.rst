Integration notes
=================

Ouidah-CSI is delivered as one hard macro, ``ouidah_csi``, with its GDS, LEF,
Liberty models at SS and FF, the final netlist, SPEF and SDC. These notes are
for the chip that instantiates it.

Clocks and resets
-----------------

- ``clk`` (850 MHz) and ``hclk`` (400 MHz) are independent. The macro makes no
  assumption about their phase.
- ``rst_n`` and ``hresetn`` may be asserted asynchronously. Each must stay low
  for the minimum length given in :doc:`interface`.
- Either reset may be applied alone. What each does to the other domain is in
  the Resets section of :doc:`interface`.

Port timing
-----------

The macro's SDC budgets its ports from the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the macro
   * - ``est_*``
     - 470 ps of the 1.176 ns core period
   * - ``rpt_*``
     - 530 ps of the core period
   * - ``ahb_*``
     - 1.25 ns of the 2.5 ns fabric period
   * - other ports
     - 40% of their clock's period

The estimate stream's neighbour is the channel estimator, placed against the
west edge. The report stream crosses the modem to the encoder; its budget
assumes a registered input at the encoder.

Supply
------

The supply pins are the macro's M9 straps, 23 for VDD and 23 for VSS, 1.6 um
wide at a 10.8 um pitch. Signals stay on M1 to M7, so the chip may route over
the macro on M8 and M9 only with its own power straps. The static drop of
0.27% (VDD) and 0.26% (VSS) at the full-load workload assumes that the chip
holds every one of these straps at the supply; the chip's own drop to the
straps adds to it and must fit in what is left of the 2% budget.

Test
----

Full scan with 16 chains. ``scan_en`` high selects shift in every chain and
opens every clock gate. In shift mode ``clk`` and ``hclk`` must be driven in
phase from one tester clock at up to 100 MHz.

Views
-----

``make views`` writes the hand-off views into ``build/views/``: GDS, the LEF
abstract, timing models at SS and FF, the final netlist, SPEF and SDC.

- Each timing model was written in a session with only its own corner's
  libraries, from constraints without the driving cell, so the FF model has
  the fast clock-to-output (``clk`` to ``rpt_valid`` 265 ps at FF against
  509 ps at SS).
- The models fold the 5% derates into their setup, hold, pulse-width and
  period checks but not into the clock-to-output and clock-tree arcs. Timing
  at the chip must apply the same 1.05 late and 0.95 early cell derate to
  the macro's arcs; without it the outputs read about 25 ps early for setup
  and 24 ps late for hold against flat timing.
- One SPEF serves both corners. The sign-off timing used maximum RC at the
  slow corner and minimum RC at the fast one.
- The delivered SDC sources the sign-off command's helper, which counts the
  port budgets from the mean clock arrival at the macro's registers. A chip
  flow without that helper must give the same reference, for example a
  ``-reference_pin`` on a register clock pin near the mean arrival.

