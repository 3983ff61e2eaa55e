release-1.3: the speed grade's tapeout database
===============================================

Release 1.3 rebuilds ``final_mbist_141`` for the chip's tapeout (specification, section
Speed grade for tapeout). Its patch takes the four RTL moves of run place-05 and builds
the ``ID`` register's revision field from four revision bit cells, synthesis keeps every
tie cell that the RTL places, and the layout holds 47 spare clusters (986 cells) that
are placed before global placement, with every logic cell within 120 um of one. The
grade's flow skips the repair after global routing and keeps the reset release nets
out of the ECO's repair (run record place-06), keeps 0.3 ns of setup in hand in the
tree's repair and the ECO, and mends the clock leaves that the tree's repair stretches
(run record signoff-07). The released revisions' layouts are untouched.

The run
-------

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
671b3bc with an empty build folder and an empty HOME. Its grade's routed DEF came out
byte for byte as that of run signoff-07's last layout (r14). The sign-off of base,
final, base_mbist and the grade passed, and then the hand-off check of the grade failed
on its spare flip-flops, whose clocks are tied low::

    check_func: FAIL: func: unclocked register/latch pins
    check_shift: FAIL: shift: unclocked register/latch pins

make stopped there, before the sign-off of ``final_mbist``. Commit e7e5587 lets the
hand-off check pass the spare flip-flops' clock pins by their names and changes nothing
else that the build reads. With it, ``make signoff-final_mbist SIGNOFF_FLAGS=--record``
and ``make handoff`` ran on the same build, and ``signoff run --release`` on each
revision. So the layouts and sign-off of base, final, base_mbist and the grade are those
of 671b3bc, and final_mbist's sign-off and every hand-off view and check are those of
e7e5587, whose flow, RTL and configurations are the same.

The four released revisions' routed DEFs came out byte for byte as released::

    build/flow/cac/final.def: OK
    build/flow/cac_final/final.def: OK
    build/flow/cac_mbist/final.def: OK
    build/flow/cac_final_mbist/final.def: OK

and each comparison fails on a copy of its DEF with one changed coordinate, as it must.
Sign-off::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist_141: 30 passed; not applicable: rebuilt, levels, faults, record

The recorded figures of the four released revisions are unchanged, and the grade's were
recorded anew in ``runs/signoff.csv``. Release bars (``signoff run --release``)::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults

The release bars of ``final_mbist`` started last, on the loaded machine, and had not
ended when these records were written; their layout is byte for byte that of run
release-1.2, whose bars passed.

The hand-off views of all five read back without a finding, the grade's with its spare
map and picture, the five abstracts agree with the base's in size, pins and pin shapes,
and the stricter antenna deck marks no gate on any of the five GDS files, while the
base's GDS without its diodes fails it, as it must. ``make handoff`` on the build ended
with exit 0.

The grade's own checks passed (seven), and the SRAM lead check's bad input, the period
cut by 1.0 ns, fails as it must.

The speed grade
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (run release-1.2)
     - release 1.3
   * - setup, func, slow (sign-off)
     - +0.216 ns, SRAM read
     - +0.358 ns, frame control column to a line store's write clock gate
   * - hold, fast
     - +0.069 ns
     - +0.030 ns
   * - recovery and removal, func
     - +1.29 ns, +0.27 ns
     - +1.654 ns, +1.098 ns
   * - shift, slow (reset bound 7.0 ns)
     - +1.137 ns
     - +1.790 ns
   * - SRAM lead over the capture registers after the ECO
     - 0.80 to 0.90 ns, 0.218 to 0.313 ns over the least lead
     - 1.13 to 1.33 ns, 0.564 to 0.701 ns over the least lead
   * - clock tree, registers after the port, slow
     - 1.50 to 1.76 ns
     - 1.84 to 2.35 ns
   * - logic cells synthesized
     - 30,372
     - 30,894, and 986 spare cells in the layout
   * - utilization of the scan netlist
     - 56.6%
     - 57.45%, spare cells apart
   * - routed wire
     - 2.53 m
     - 2.90 m
   * - placed bar (before repair)
     - -3.223 ns
     - -0.703 ns, missed (run record place-07)
   * - power, workload and memory test, typical
     - 53.2 mW, 41.0 mW
     - 58.1 mW, 44.1 mW
   * - IR drop, workload
     - VDD 0.132%, VSS 0.069%
     - VDD 0.142%, VSS 0.086%
   * - IR drop, memory test
     - VDD 0.149%, VSS 0.096%
     - VDD 0.121%, VSS 0.117%

With the SRAMs topped up to their access counts (``make sram-power``) the runs took
75.2 mW on the workload and 107.4 mW as the memory test's bound with all eight macros
busy, and the worst drop stayed where it was, VDD 0.142% and 0.121%, VSS 0.086% and
0.117%. The SRAMs take 24.75 mW on the workload and 41.98 mW in the memory test by their
access counts, as before.

The metal fix trial (``make metal-fix-trial``) gave the figures of run record eco-01
again: window stage 2, sharpness stage 3 and the line-store write data cannot take a
far spare gate, and the frozen check held the trial's base layers to the grade's.

The clean run of e7e5587
------------------------

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` then ran on a fresh clone of the
release commit e7e5587, with an empty build folder and an empty HOME, from its first
stage, and ended with exit 0 after 146 minutes. ``signoff run --release`` of all five
revisions, side by side at three threads each, ended 53 minutes later. Sign-off::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist_141: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record

Release bars::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults

All five routed DEFs came out byte for byte as in the first part of this run, the
grade's included (SHA-256 ``3d3641f3b0a2f155...``), and the four released ones passed
their release checksums, each comparison failing on its changed copy. The figures that
``--record`` wrote into ``runs/signoff.csv`` are byte for byte those above. Every
revision's hand-off views read back without a finding, the abstracts agree with the
base's, the stricter antenna deck marks no gate on the five GDS files and fails on the
base's GDS without its diodes, the own checks passed (six in base, seven in each other
revision), and every bad input that ``make signoff`` and ``make handoff`` run failed as
it must. The metal-fix trial gave the same table.

``make documents RUN=release-1.3 COMMIT=e7e5587`` on this build wrote the five change
notes byte for byte as committed. The report excerpts (``doc/handoff/``) differ from
those of the first part in two checksums only, now those of this run:

* Each GDS file carries the date on which it was written, in its library header and
  in every cell's header. Read record by record, the five GDS files of the two builds
  differ in those records alone (one library header and 215 to 217 cell headers each).
* The spare map's first line names the DEF that it was made from by its full path, and
  the two clones stood in different folders.

So the views rebuild byte for byte, but for the GDS files' dates and the spare map's
path. Both are mended after the release: the flow sets the stream's dates to zero
(commit e9a3a0a; the grade's GDS of both builds then gives one file), and the spare map
names its DEF from the checkout's root (9e9aeee). On the build of the clean run, the
grade's GDS streamed again with e9a3a0a's flow was byte for byte the earlier file with
its dates set to zero, and ``signoff run --only drc,lvs`` passed on it (DRC 3 of 3
items, LVS 10 of 10). Release 1.3 itself, commit e7e5587, still writes dated GDS
files.

Routed netlists against the RTL
-------------------------------

The sign-off command's comparison of each routed netlist with its RTL (``rtl``) passed,
but its notes say that it leaves some compare points to 20,000 random cycles instead of
a proof, and how many changes from run to run (points left to simulation, of all)::

    revision          first part        clean run
    base               82 of 16,786     519 of 16,786
    final             106 of 17,640     544 of 17,640
    base_mbist         80 of 17,797      80 of 17,797
    final_mbist       547 of 18,651     105 of 18,651
    final_mbist_141   105 of 18,783     105 of 18,783

In base's clean run they are registers of the sharpness stage (385) and of the
transfer's low-pass and products (134), which the comparison lists as undecided.

After the clean run the equivalence checker compared each revision's routed netlist
(``build/flow/<revision>/final.v``) with its RTL, in functional mode (``scan_en`` held at
0, the scan outputs left out, the eight SRAMs compared at their pins), on the build of
this run with commit a6003ea's targets. It proved all five equal, with registers not
paired one to one, each within a minute, and it found a difference in each copy whose
first synthesized NAND2 was made a NOR2, as it must. ``make signoff`` runs both from commit a6003ea on.

The grade at 1c8a964
--------------------

To run the commits after the release through the flow, ``make -j2
signoff-final_mbist_141`` and ``make handoff-revision REVISION=final_mbist_141`` ran on
a fresh clone of 1c8a964 with an empty build folder and an empty HOME (59 minutes).
They lay out base and the grade, sign the grade off, run its own checks, the proof of
its routed netlist, its power runs and the metal-fix trial, and write and read back
its views. The other four revisions were not signed off at this commit.

* The routed DEFs of base and the grade are byte for byte those of the clean run.
* The GDS files of both are byte for byte the clean run's with the dates set to zero.
* ``SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels,
  faults``, with the record check comparing every figure with ``runs/signoff.csv``.
* Seven own checks passed, and the lead check's bad input failed. The routed netlist
  was proven equal to the RTL, and a difference was found in its changed copy.
* The metal-fix trial wrote the same table. The views read back without a finding,
  and both bad inputs failed. Every view but the GDS (dates) and the spare map (its
  first line, now ``build/flow/cac_final_mbist_141/final.def``) is byte for byte the
  clean run's.

Not run: the kit's global density deck (as in every release), and the sign-off of base,
final, base_mbist and final_mbist at 1c8a964.
