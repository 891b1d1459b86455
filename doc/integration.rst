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

The supply pins are the macro's M9 straps. Signals stay on M1 to M7, so the
chip may route over the macro on M8 and M9 only with its own power straps.
The feed points used for the static drop analysis are listed with the power
grid once the grid is fixed.

Test
----

Full scan with 16 chains. ``scan_en`` high selects shift in every chain and
opens every clock gate. In shift mode ``clk`` and ``hclk`` must be driven in
phase from one tester clock at up to 100 MHz.
