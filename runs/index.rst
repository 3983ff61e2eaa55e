Runs
====

One row per run. Slack is at the slow corner for setup and the fast corner for hold, in
ns, as the stage reports it. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 8 8 8 9 7 10 22

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - syn-01
     - a7680b9 + top
     - synthesis, widths 3, 5, 7
     - +0.07
     -
     -
     -
     -
     - 447,097
     - :doc:`syn-01-window-width`
   * - place-01
     - 50edc1d
     - global placement, detailed placement and repair
     - +0.10
     - 0.00
     - -0.70
     - 1.1%
     -
     - 563,772
     - :doc:`place-01-floorplan`
