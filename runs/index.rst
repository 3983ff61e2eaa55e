Runs
====

One row per run. Slack is at the slow corner for setup and the fast corner for hold, in
ns, as the stage reports it. Area is the standard-cell area without the macros.
``signoff.csv`` holds the figures that run signoff-09 (commit 61f1256) recorded for all
five revisions, which the sign-off command's record check compares every later run with.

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
   * - cts-01
     - on d2eaef7
     - clock tree and its repair
     - +0.65
     - 0.00
     - +0.10
     -
     -
     - 579,692
     - :doc:`cts-01-tree`
   * - route-01
     - on d2eaef7
     - routed, ECO, GDS; sign-off slack -0.136
     - +0.07
     - 0.00
     - +0.10
     - 21 tracks
     - 0
     - 592,719
     - :doc:`route-01-capacity`
   * - route-02
     - on d2eaef7
     - routed, ECO, GDS; sign-off slack -0.227
     - +0.20
     - 0.00
     - +0.10
     - 22 tracks
     - 0
     - 591,652
     - :doc:`route-03-corners`
   * - route-03
     - on d2eaef7
     - routed, ECO, GDS; sign-off slack +0.250
     - +0.17
     - 0.00
     - +0.11
     - 22 tracks
     - 0
     - 600,010
     - :doc:`route-03-corners`
   * - route-04
     - on d2eaef7
     - route-03's flow from placement; full sign-off
     - +0.30
     - 0.00
     - +0.09
     - 52 tracks
     - 0
     - 596,531
     - :doc:`route-03-corners`
   * - signoff-01
     - layout of route-04
     - whole sign-off: FAIL on structure, crossings, record
     - +0.328
     - 0.00
     - +0.054
     - 52 tracks
     - 0
     - 596,531
     - :doc:`signoff-01-first-full`
   * - signoff-02
     - caa4f8b
     - clean rebuild to GDS; SIGNOFF PASS
     - +0.205
     - 0.00
     - +0.060
     - 34 tracks
     - 0
     - 605,344
     - :doc:`signoff-02-base`
   * - signoff-03
     - 651575c
     - clean rebuild to GDS and hand-off views; SIGNOFF PASS
     - +0.205
     - 0.00
     - +0.060
     - 34 tracks
     - 0
     - 605,344
     - :doc:`signoff-03-handoff`
   * - syn-02
     - 8baa193 + patch
     - synthesis of the final revision, three versions
     - +0.21
     -
     -
     -
     -
     - 480,136
     - :doc:`syn-02-final`
   * - place-02
     - on 8baa193 (flow scripts of 5ae310b)
     - base and final to GDS with regions, SRAM clock branch, fill; sign-off slack, DRC
     - +0.882 (final +0.954)
     - 0.00
     - +0.082 (final +0.069)
     - 0 (final 2 edges, none short)
     - density only
     -
     - :doc:`place-02-band-clock-fill`
   * - release-1.0-rc1
     - 7312729
     - both revisions from a clean clone, sign-off, own checks, hand-off; SIGNOFF OPEN
       on global density alone
     - +0.882 (final +0.995)
     - 0.00
     - +0.082 (final +0.086)
     - 0 before detailed routing
     - density only
     - 607,982 (final 636,386)
     - :doc:`release-1.0-rc1`
   * - release-1.0
     - 9e48b1b
     - both revisions from a clean clone, sign-off without the density deck, own checks,
       vote proof, hand-off with the stricter antenna deck; SIGNOFF PASS for both
     - +0.882 (final +0.995)
     - 0.00
     - +0.082 (final +0.086)
     - 0 before detailed routing
     - 0
     - 607,982 (final 636,386)
     - :doc:`release-1.0`
   * - syn-03
     - RTL of 05bb1fe
     - trial synthesis of both test revisions, placed once for utilization
     - +0.08 (final_mbist +0.19)
     -
     -
     -
     -
     - 476,997 (final_mbist 509,366)
     - :doc:`syn-03-mbist-trial`
   * - place-03
     - RTL of 05bb1fe, flow of be6a811
     - both test revisions to GDS; sign-off's logic, layout, timing and deck checks
     - +1.085 (final_mbist +0.171)
     - 0.00
     - +0.084 (final_mbist +0.082)
     - 0 before detailed routing
     - 0
     - 639,162 (final_mbist 666,856)
     - :doc:`place-03-mbist-first`
   * - release-1.1
     - 6b58ef7
     - all four revisions from a clean clone, sign-off, own checks, memory test power,
       vote proof, hand-off; SIGNOFF PASS for all four, release 1.0's DEFs as released
     - +0.882 (final +0.995, base_mbist +1.085, final_mbist +0.171)
     - 0.00
     - +0.082 (final +0.086, base_mbist +0.084, final_mbist +0.082)
     - 0 before detailed routing
     - 0
     - 607,982 (final 636,386, base_mbist 639,162, final_mbist 666,856)
     - :doc:`release-1.1`
   * - release-1.1.1
     - 75f5f69
     - all four revisions from a clean clone with the memory test's reset sweep and
       result assertions; SIGNOFF PASS for all four, all four DEFs as in release-1.1
     - +0.882 (final +0.995, base_mbist +1.085, final_mbist +0.171)
     - 0.00
     - +0.082 (final +0.086, base_mbist +0.084, final_mbist +0.082)
     - 0 before detailed routing
     - 0
     - 607,982 (final 636,386, base_mbist 639,162, final_mbist 666,856)
     - :doc:`release-1.1.1`
   * - place-04
     - 0a8bb4d
     - speed grade trial at 7.09 ns, final_mbist's RTL, to GDS; sign-off timing and
       electrical, power and IR; placed -3.223 before repair
     - +0.216
     - 0.00
     - +0.069
     - 0 before detailed routing
     -
     - 676,575
     - :doc:`place-04-grade-trial`
   * - place-05
     - RTL rebalanced on 0a8bb4d (not committed)
     - speed grade with rebalanced RTL to GDS; placed -0.205 before repair, routed
       timing failed, not taken
     - -1.706
     -
     - +0.051
     - 27 before detailed routing
     -
     - 698,332
     - :doc:`place-05-grade-rebalance`
   * - release-1.2
     - 347dfb1
     - all five revisions from a clean clone with the 141 MHz speed grade; SIGNOFF PASS
       for all five, the four released DEFs as released
     - +0.882 (final +0.995, base_mbist +1.085, final_mbist +0.171, final_mbist_141
       +0.216)
     - 0.00
     - +0.082 (final +0.086, base_mbist +0.084, final_mbist +0.082, final_mbist_141
       +0.069)
     - 0 before detailed routing
     - 0
     - 607,982 (final 636,386, base_mbist 639,162, final_mbist 666,856,
       final_mbist_141 676,575)
     - :doc:`release-1.2`
   * - signoff-04
     - ad33030
     - speed grade's power and IR with the SRAMs topped up to their access counts, on
       run release-1.2's layout; worst drop unchanged, VDD 0.149% in the memory test
     -
     -
     -
     -
     -
     - 676,575
     - :doc:`signoff-04-sram-ir`
   * - signoff-05
     - 52677e3
     - speed grade's whole sign-off and release bars with its missed placed bar in
       ``signoff/pending``, on run release-1.2's layout; SIGNOFF PASS both times
     - +0.216
     - 0.00
     - +0.069
     -
     - 0
     - 676,575
     - :doc:`signoff-05-pending`
   * - signoff-06
     - 0e3de8d
     - speed grade alone from a clean clone: layout, sign-off, own checks, memory test
       power, IR with the SRAMs' counted current; SIGNOFF PASS, DEF as in release-1.2
     - +0.216
     - 0.00
     - +0.069
     - 0 before detailed routing
     - 0
     - 676,575
     - :doc:`signoff-06-grade-clean`
   * - place-06 r0
     - ebcd0ac + place-05's patch
     - place-05's netlist through detailed routing and the ECO with the released flow;
       step report after every step
     - -1.544
     - -602.08
     - +0.063
     - 27 tracks before repair
     - 0
     - 698,332
     - :doc:`place-06-grade-causes`
   * - place-06 r2
     - b595ee0 + place-05's patch
     - the same netlist without the repair after global routing, reset release nets kept
       out of the ECO; sign-off's slack check +0.384 ns, hold +0.062 ns
     - +0.299
     - 0.00
     - +0.065
     - 27 tracks
     - 0
     - 682,490
     - :doc:`place-06-grade-causes`
   * - place-07
     - ec028a3 to 7863e2a
     - release 1.3's grade placed four ways against the placed bar: as synthesized,
       frame control in the column gap, doubled timing weights, with the spares; best
       -0.703 ns, not met
     - -0.703
     -
     -
     -
     -
     -
     - :doc:`place-07-grade-placed-bar`
   * - signoff-07
     - 7863e2a, 668a1ee
     - release 1.3's grade signed off: clocks failed on 32 clock pins of leaves whose
       registers the tree's repair had moved; fixed by larger and split leaf buffers
     - +0.358
     - 0.00
     - +0.030
     - 1 track
     - 0
     - 697,414
     - :doc:`signoff-07-grade-clock-leaves`
   * - eco-01
     - 668a1ee
     - metal fix trial on a copy of release 1.3's routed grade: a far spare NAND2 in each
       stage's worst path; three stages cannot take it; frozen base layers pass
     - -0.367
     -
     -
     -
     - 0
     - 697,414
     - :doc:`eco-01-metal-fix-cost`
   * - release-1.3
     - 671b3bc, e7e5587
     - all five revisions from a clean clone with release 1.3's speed grade, then a clean
       run of e7e5587 from its first stage with the same five DEFs; SIGNOFF PASS and
       release bars for all five, the four released DEFs as released; routed netlists
       proven equal to the RTL; the grade again at 1c8a964, SIGNOFF PASS, same DEF
     - +0.358 (grade)
     - 0.00
     - +0.030 (grade)
     - 1 track before detailed routing
     - 0
     - 698,109 (grade, spare cells included)
     - :doc:`release-1.3`
   * - signoff-08
     - 5e6aea2 to 3e9969b
     - the status transfer's and the waiting set's mend; all five laid out again, the
       grade's ECO with a larger launch leaf; clean run of 3e9969b, SIGNOFF PASS for all
       five, routed netlists proven equal to the RTL
     - +0.134 (grade)
     - 0.00
     - +0.039 (grade)
     -
     - 0
     - 700,302 (grade, spare cells included)
     - :doc:`signoff-08-status-mend`
   * - signoff-09
     - 1070fee to 61f1256
     - the grade held to release 1.3's placed slack and metal fix trial: twelve layout
       trials through the ECO, the tree's repair keeping 1.0 ns and the ECO 0.7 ns; clean
       run of 61f1256, SIGNOFF PASS for all five, grade-floor missed on three stages
     - +0.136 (grade)
     - 0.00
     - +0.061 (grade)
     -
     - 0
     - 697,874 (grade, spare cells included)
     - :doc:`signoff-09-grade-floor`
   * - eco-02
     - on 61f1256
     - the grade's short stages given later capture clocks by delay cells, in the ECO
       and ahead of the tree's repair; 34 trials through the ECO and the metal fix
       trial, none taken
     - +0.23 (best trial)
     - 0.00
     - +0.09
     -
     -
     -
     - :doc:`eco-02-capture-delay`
   * - eco-03
     - on 06d31df, step of caf013c
     - the grade's short stages given later clocks by a delay cell at their clock gates
       ahead of the tree's repair; six trials through the ECO and the metal fix trial,
       none taken
     - +0.307 (best trial)
     -
     - +0.006 to +0.052
     -
     -
     -
     - :doc:`eco-03-gate-delays`
