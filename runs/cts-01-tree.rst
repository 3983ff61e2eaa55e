cts-01: clock tree, SRAM clock skew and the scan enable tree
============================================================

The first clock tree was built on the placed design of place-01 with a leaf fanout of 8
and a buffer distance of 160 um. It reached the sinks over repeater chains 20 to 31
buffers deep, with 2,144 buffers and 1.77 to 2.76 ns of latency at the slow corner for
``clk_pix``, and 20 levels for the 281 sinks of ``clk_reg``. Without the distance the
tree builder spaces its own buffers and every fanout still stays at 8 or less, so the
setting was dropped.

The tree puts the SRAM clock pins early on its own. The SRAM inputs need up to 0.94 ns of
hold at the slow corner, while their setup has over 6 ns to spare, and the capture
registers at the SRAM outputs gain setup from an early SRAM clock. With the SRAMs about
1 ns ahead of the registers, the hold cells in front of the SRAM inputs stay under the
plan's two for each timed input. We kept the rising-edge launch: a falling-edge launch
would need new RTL and lock-up latches in the chains, for a problem that the skew
already halves.

``scan_en`` reached its 4,874 pins through a chain of 946 buffers and inverters. The
pre-tree hook removes the chain and clusters the pins by recursive bisection into
groups of eight, five levels up to one root buffer (700 buffers). In the first routed
run the repairs took 145 of them away for area and chained the rest 14 levels deep, so
the tree is now marked dont_touch.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Buffer distance 160 um
     - Tree's own spacing
   * - ``clk_pix`` buffers
     - 2,144
     - 1,297
   * - Levels
     - 20 to 31
     - 5 to 14
   * - Latency, SRAM clock pins and registers (ns)
     - 0.74 to 2.90
     - 0.43 to 1.98
   * - Setup WNS before / after repair (ns)
     - -2.12 / +0.70
     - -2.04 / +0.65
   * - Hold buffers in the repair
     - 270
     - 626

The slack before repair comes from the placed design, which has had no timing repair
yet. The port registers sit within 30 ps of the mean arrival of their clock. Not
checked here: the tree after routing, which route-03 reports.
