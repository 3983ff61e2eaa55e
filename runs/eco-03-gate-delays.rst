eco-03: later clocks at the short stages' clock gates
=====================================================

Run eco-02 gave the end registers of sharpness stages 3 and 7 and vote stage 9 later
clocks one register at a time, and found no room for the delay cells. Each of these
stages has a clock gate of its own, so one delay cell in front of the gate's clock pin
moves every register behind it (361 in stage 3, 140 in stage 7, 57 in stage 9). The stage
that the registers end gains the delay, and the one that they start loses it: sharpness
stages 4 and 8 had +0.318 and +0.507 ns after the far spare in run signoff-09, and vote
stage 10 +3.284 ns. None of the trials below was taken, and the grade keeps the layout
of run signoff-09.

Setup
-----

Every trial started from run signoff-09's placed design, rebuilt from commit 06d31df in
a clean build folder. That rebuild gave run signoff-09's figures exactly (setup
+0.136 ns, hold +0.061 ns, the same trial table), so the layout repeats on this
machine. The cells went in after the tree was built and ahead of the tree's repair
(``CAC_GATE_DELAYS``, ``flow/cts_repair.tcl``, commit caf013c), and each trial ran
through routing, the ECO, the metal fix trial and ``make grade-floor`` at the flow's 8
threads. The cells measured 0.258 ns (``dlygate4sd1``), 0.342 ns (``dlygate4sd2``, 0.301
at the vote gate) and 0.594 ns (``dlygate4sd3``) at the slow corner.

Figures are sign-off's timer, slow corner, slack before and after the far spare in ns.

.. list-table::
   :header-rows: 1
   :widths: 26 10 11 11 11 11 11 9

   * - Trial (sharpness 3, sharpness 7, vote 9)
     - Setup, hold
     - Sharpness 3
     - Sharpness 4
     - Sharpness 7
     - Vote 9
     - SRAM capture
     - Stages behind
   * - run signoff-09's layout
     - +0.136, +0.061
     - +0.288, -0.423
     - +1.063, +0.318
     - +0.543, -0.149
     - +0.136, -0.141
     - +0.322, +0.135
     - 3
   * - sd1, sd2, sd3
     - -0.312, +0.006
     - -0.312, -0.969
     - +0.827, +0.152
     - -0.197, -0.828
     - +0.114, -0.497
     - +0.301, +0.081
     - 6
   * - sd2, sd2, sd2
     - +0.307, +0.030
     - +0.342, -1.024
     - +0.595, +0.006
     - +0.447, -0.281
     - +0.361, -0.167
     - +0.308, +0.111
     - 4
   * - sd1, sd1, sd3, repaired at the uncertainty plus the delay
     - +0.306, +0.052
     - +0.379, -0.566
     - +0.979, +0.272
     - +0.519, +0.046
     - +0.585, +0.330
     - +0.351, -0.018
     - 3
   * - sd2, sd2, sd3, the same
     - -1.645, +0.018
     -
     -
     -
     -
     -
     - 11
   * - sd2, sd1, sd3, the same
     - stopped
     -
     -
     -
     -
     -
     -
   * - sd2, sd1, sd2, the same
     - +0.277, +0.045
     - +0.457, -0.275
     - +0.374, -0.046
     - +0.571, +0.098
     - +0.594, +0.291
     - +0.277, -0.263
     - 3

Release 1.3's floors are -0.247 ns on sharpness stage 3 and 0 on the others in this
table. The third trial also fell behind on desaturation stage 16 (-0.033 ns after the
spare), the last one on sharpness stage 4 and the SRAM capture.

What the trials show
--------------------

In the first trial the tree's repair ended the three stages where it had ended them
without the cells (after the tree, own timer: sharpness 3 at +0.337 against +0.340,
sharpness 7 at +0.306 against +0.393, vote 9 at +0.317 against +0.362), with their data
paths 0.16 to 0.64 ns longer. The repair works on the worst ends first and stops when it
can lift them no further, so the stages that the delay had lifted got less of its work.
From the third trial on, the registers behind each delayed gate carried the clock's
setup uncertainty plus the cell's delay during the repair, and the repair then treated
them as before. After the tree of the third trial the three stages stood at +0.522,
+0.639 and +0.846 ns, and after routing sharpness stage 7 and vote stage 9 met their
floors in the third and the sixth trial.

Sharpness stage 3 did not. Its gain after the tree (+0.18 ns) shrank to +0.09 ns
routed, and the far spare's cost rose with the spare that the trial found: 0.944 ns for
a spare 87 um away and 0.732 ns at 110 um, against 0.711 ns at 70 um in run signoff-09.
The stages whose cost changed most between trials were not touched by the delays at all:
the SRAM capture lost 0.187 ns to the spare in run signoff-09 and 0.369 and 0.540 ns in
these trials, and window stage 2 0.284 and 0.962 ns. A larger repair margin on stage 3
(``dlygate4sd2`` with its delay added to the uncertainty, and ``dlygate4sd3`` at the vote
gate) made the repair fill the pixel band. The tree's repair of the fifth trial ended at
-4.83 ns, its global route left 2,321 tracks over on 1,958 edges, and we stopped its
detailed routing after 29 minutes with 698 violations left. The fourth trial routed,
slowly, and ended with setup at -1.645 ns.

So later gate clocks move 0.2 to 0.6 ns between neighbouring stages without cells in the
band's rows, but the far spare's cost on the band's stages changes by as much from one
layout to the next, and no trial had every stage over its floor.

Not run on these trials: the rest of sign-off, equivalence and the hand-off checks. The
clock branch report (``flow/clock_report.tcl``) stopped at the delay cells, so it left
the three delayed branches out of its table in these trials. It follows delay cells from
the commit after b56c8b1 on, and the sixth trial laid out again with it gave the same
routed DEF, with the three branches in its table. A rerun of the grade's layout
with the step unset gave run signoff-09's routed DEF byte for byte.
