syn-01: first synthesis and the window width
============================================

The first synthesis of the whole RTL ran at the three accepted window widths, with the
flow's constraints at 8.51 ns and the slow corner. The plan sets ``WINDOW_WIDTH`` to the
width whose logic cells (buffers and ties aside) come nearest the planned 31,500.

.. list-table::
   :header-rows: 1

   * - Width
     - Logic cells
     - All cells
     - Flops
     - Clock gates
     - Cell area um2
     - Estimated slack ns
   * - 3
     - 26,554
     - 27,228
     - 4,817
     - 56
     - 447,097
     - +0.07
   * - 5
     - 38,681
     - 39,502
     - 5,543
     - 56
     - 589,214
     - +0.03
   * - 7
     - 50,471
     - 51,654
     - 6,365
     - 56
     - 739,492
     - +0.22

Width 3 lies 4,946 cells from the plan and width 5 lies 7,181, so the block is built at
width 3. The sharpness estimator is most of the difference: its difference and adder
trees grow with the window's area, 13,349 cells at width 3 against 21,497 at width 5 in
the unit's own trial synthesis. ``LATENCY`` stays 19, and ``LATENCY`` + h is 20.

In every case the latest path runs from the window registers into the first level of
the activity sums (stage 3), and synthesis's estimate of the layout meets the clock.
The slack figures are that estimate, not placed timing. Cell area excludes the eight
SRAMs (1,200,819 um2).
