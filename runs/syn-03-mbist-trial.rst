syn-03: trial synthesis of the test revisions
=============================================

The first RTL of the memory test (``eco/mbist.patch`` on the base, ``eco/final_mbist.patch``
on the final revision) was synthesized with the released script and constraints at 8.51
ns and the slow corner, four threads, before any layout was claimed to fit the frozen
outline. Each netlist was then placed once in that outline, and the project's floorplan
check measured utilization with the plan's definition (scan-inserted cell area over the
core less the macros).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Added
     - Flops
     - Clock gates
     - Cell area um2
     - Estimated slack ns
     - Utilization
   * - base (release 1.0 script, rebuilt)
     - 26,507
     -
     - 4,818
     - 56
     - 447,583
     - +0.05
     - 49.82%
   * - base_mbist
     - 28,172
     - +1,665
     - 5,155
     - 57
     - 476,997
     - +0.08
     - 53.12%
   * - final (release 1.0 script, rebuilt)
     - 28,635
     -
     - 5,103
     - 59
     - 480,136
     - +0.21
     - 53.35%
   * - final_mbist
     - 30,365
     - +1,730
     - 5,440
     - 60
     - 509,366
     - +0.19
     - 56.64%

The memory test adds about 1,700 logic cells and 340 flops to each revision, inside the
plan's estimate of 1,500 to 2,500. In base_mbist the named registers grow by 144 in the
line buffer (the wider write-data and capture registers, the compare stage and the fail
flags at the eight macros), 116 in the controller ``u_mbist`` and 78 in the crossings
``u_cfg_sync``. Each added logic cell costs about 17.7 um2, as the final revision's drop did, so
utilization rises by 3.3 points, to 53.1% and 56.6%, inside the plan's 52% to 54% and
56% to 58%. The floorplan check holds the test revisions to 51% to 55% and 55% to 59%,
two points either side of 53% and 57%, as it holds the released revisions to their
targets. The latest path stays in the sharpness trees (base_mbist) and the vote's stage 9
(final_mbist), as in the released netlists, so the memory test adds no path near the
period.

Synthesis reports two nets that drive 16 data pins each, the background bits of the
write words (``write_data_q[60]`` and up at each macro), whose buffers are left to the
layout. The trial netlists were built from patches whose later fixes to the bench and
RTL are recorded in the runs that follow. Not run here: timing after layout, the bench
on the netlists, and equivalence.
