Runs
====

One row per run that reached a stage. Slack is in ps at the SS corner in
func mode unless the row says otherwise; hold is at FF. Area is standard-cell
area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-01
     - a52a067
     - synthesis
     - +7 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 64,317
     - 10,672
   * - place-01
     - e1486e3
     - global placement and repair
     - +22.4
     - 0
     - -10.8 (ideal clocks)
     - 0 (trial route)
     - n/a
     - 70,747
     - 12,424

Records
-------

.. toctree::

   synth-01
   place-01
