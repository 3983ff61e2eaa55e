signoff-09: the speed grade held to release 1.3's placed slack and metal fix trial
==================================================================================

Run signoff-08's layout of the grade, with the mended RTL, took a far spare on fewer
stages than release 1.3's layout. Its metal fix trial left eight stages below 0 after the
far spare, against three in release 1.3's (run record eco-01), and its placed slack was
given as -0.971 ns against release 1.3's -0.703 ns. The two placed figures came from
different steps. Release 1.3's figure is the stage report of the placed design
(``make -f flow/flow.mk stages``, run record place-07), and signoff-08's came from the
step report after global placement, before the placer's electrical repair and
legalization. Release 1.3's netlist, laid out again from commit e7e5587 at 8 threads,
gives -0.703 ns (sharpness stage 3) in the first and -1.629 ns (line-store write data)
in the second. Signoff-08's layout gives -0.402 ns (window stage 2) and -0.971 ns. So the
placement was no worse by either measure, and the loss lies after it.

Cause
-----

The stage reports of both layouts, own timer, slow corner, setup slack in ns:

::

    stage              after the tree      finished, extracted
                       1.3       08        1.3       08
    sharpness 3        +0.491    +0.401    +0.451    -0.009
    sharpness 4        +1.181    +0.573    +0.834    +0.328
    sharpness 6        +1.382    +0.736    +1.180    +0.194
    sharpness 7        +0.737    +0.458    +0.724    +0.321
    vote 9             +0.670    +0.461    +0.574    +0.041
    window 2           +0.799    +0.700    +0.443    +0.391

Release 1.3's band stages lost 0.01 to 0.26 ns from the tree's placement estimates to the
extracted wires, signoff-08's lost 0.25 to 0.54 ns. The data delay of each gate on
sharpness stage 3's worst path grew by a few tens of picoseconds, with no long wire among
them. The global route of signoff-08's placement did not clear its overflow: the router
fell back to routing the upper layers off their tracks and still left 41 overflowed
edges, with its tightest area at the mouth of the column gap on the band's north edge at
149% of what detailed routing can fill, against 119% and no overflow for release 1.3. The
tree's repair, the last before routing in the grade, kept 0.3 ns in hand for what routing
adds, and the ECO could not win back the rest: its repair on extracted wires resized 9
to 33 cells.

Attempts
--------

Each started from signoff-08's placed design, which none changes except the keep-out,
and was carried through routing, the ECO and the metal fix trial. The count is the
stages of the trial below their release 1.3 figure (``signoff/grade_floor.tsv``), read
with the trial's own timer, which reads about 0.1 ns lower than sign-off's, and in
brackets with sign-off's where that was run. Worst routed is the own timer's worst setup
slack after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14

   * - Attempt
     - Worst routed (ns)
     - Stages behind
   * - as signoff-08: tree and ECO keep 0.3 ns
     - +0.065
     - 10 (7 by sign-off's timer)
   * - ECO keeps 0.7 ns
     - +0.085
     - 9
   * - ECO keeps 0.7 ns, repair pays more area for time
     - -0.154
     - 9
   * - router held to its tracks
     - -0.018
     - 9
   * - keep-out of 30 um in the band at both mouths of the column gap, from placement
     - +0.119
     - 9
   * - tree keeps 0.7 ns
     - +0.134
     - 6
   * - tree keeps 1.0 ns, ECO 1.0 ns
     - -0.013
     - 3
   * - tree keeps 1.0 ns, ECO 0.7 ns (taken)
     - +0.017
     - 3 (3)
   * - tree keeps 1.0 ns on estimates that foretell extraction
     - +0.077
     - 6 (3)
   * - the same for the tree's build too
     - +0.155
     - 4 (3)
   * - the same at 0.7 ns
     - -0.037
     - 4
   * - tree keeps 1.0 ns on the placement estimates, then again on the foretelling ones
     - +0.207
     - 3

A repair that keeps the far spare's cost (0.7 ns, run record eco-01) and what routing adds
(0.3 ns) in hand before routing brought sharpness stages 4 and 6 and window stage 2 back
over their release 1.3 figures. Sharpness stages 3 and 7 and vote stage 9 stayed at 0.3 to
0.4 ns after the tree whatever it was asked to keep, since their logic is 28 to 30 gates
deep. Estimates that foretell extraction showed those three within 0.1 ns of their
routed slack, and a repair on them lifted all three over their figures, but the
line-store write data and the SRAM capture, whose routes run round the SRAM rows, then
fell to -0.50 and -0.03 ns after the far spare, and that layout missed setup by 0.003 ns
on the write data before any fix. The grade's setting is the one taken above, in commit
1070fee. Its ECO changes no launch leaf, so the ECO's launch-leaf step of commit 23ee646
is set by no revision now.

The run
-------

``make -k -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of 61f1256
with an empty build folder and an empty HOME, and ended after 142 minutes with exit 2, from
``grade-floor`` alone. CI and some of the layout trials above ran beside it. The four
other revisions' routed DEFs are byte for byte those of run signoff-08, and the grade's
is that of the layout taken above. Sign-off::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist_141: 30 passed; not applicable: rebuilt, levels, faults, record

The other own checks passed, 7 in base and 8 in each other revision, and every bad input
failed as it must. The equivalence checker proved all five routed netlists equal to
their RTL. The hand-off views of all five read back without a finding, and the stricter
antenna deck marked no gate. The new check::

    grade-floor-bad: fails as it must: grade-floor: FAIL: worse than release 1.3 on
      u_window stage 2, u_sharpness stage 3, u_sharpness stage 4, u_sharpness stage 6,
      u_sharpness stage 7, u_vote stage 9, u_line_buffer u_capture_gate
    grade-floor: placed -0.402 ns on u_window stage 2, floor -0.703 ns: ok
    grade-floor: FAIL: worse than release 1.3 on u_sharpness stage 3, u_sharpness stage 7,
      u_vote stage 9

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grade, sign-off's timer
     - Release 1.3
     - signoff-08
     - signoff-09
   * - setup, hold (ns)
     - +0.358, +0.030
     - +0.134, +0.039
     - +0.136, +0.061
   * - recovery, own stage report after the ECO (ns)
     - 
     - +0.654
     - +1.505
   * - placed slack, capture registers left out (ns)
     - -0.703
     - -0.402
     - -0.402
   * - stages below 0 after the far spare
     - 3
     - 8
     - 4
   * - stages behind release 1.3's trial
     - 
     - 7
     - 3
   * - SRAM lead above its least (ns)
     - 0.56 to 0.70
     - 0.29 to 0.52
     - 0.32 to 0.47
   * - cell area (um2), workload power (mW)
     - 698,109, 58.1
     - 700,302, 58.1
     - 697,874, 56.9

After the far spare, sign-off's timer::

    stage              before   after    release 1.3 after
    window 2           +0.550   +0.266   -0.367
    sharpness 3        +0.288   -0.423   -0.247
    sharpness 4        +1.063   +0.318   +0.221
    sharpness 6        +1.386   +1.041   +0.371
    sharpness 7        +0.543   -0.149   +0.211
    vote 9             +0.136   -0.141   +0.413
    SRAM capture       +0.322   +0.135   +0.074
    write data         +0.417   -0.102   -0.237

The grade misses ``grade-floor`` on sharpness stages 3 and 7 and vote stage 9, which
stand in ``signoff/pending``. The step report of the grade's layout gives 4 of the
band's registers outside the band after the tree, with the band's rows 96.7% in use.
CI passed on a clean clone of 61f1256 in 1,366 s, and on one of a91d623 in 1,200 s.

The release bars then ran on the grade of this build at 8 threads::

    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults

They were not run again on the other four, whose routed DEFs are those of run
signoff-08, where they passed. Not run here: the density deck.
