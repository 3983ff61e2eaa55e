release-1.2: the 141 MHz speed grade
====================================

Release 1.2 adds ``final_mbist_141``, ``final_mbist`` closed at a pixel clock of 7.09 ns
for 1920 x 1080 at 60 frames per second, as one more revision in the base's outline. It
keeps ``final_mbist``'s logic: the trial at 7.09 ns met sign-off timing (run record
place-04), and a rebalancing of the RTL that met the plan's placed bar routed worse and
was not taken (run record place-05). The patch ``eco/final_mbist_141.patch`` changes the
ID register's revision to 5, the design file's pixel clock to 7.09 ns, and the bench,
whose crossing spans, windows and waits are now worked out from both clock periods and
whose SRAM model counts reads and writes for the power runs. New in the flow and checks:
the grade's constraints (``func_141``, ``shift_141`` and ``flow_141``), the SRAM lead check
against the least lead from the Liberty, clock branch and reset tree reports, the stage
report by unit and stage, and the SRAM power from the access counts. The released
revisions' constraints take the pixel period and the crossing bound as variables with
their old values.

The run
-------

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
347dfb1 with an empty build folder and an empty HOME, and took 110 minutes, against 89
for four revisions in run release-1.1.1.
``signoff run --release`` then ran on that build for each revision. The released
revisions' four routed DEFs came out byte for byte as released::

    build/flow/cac/final.def: OK
    build/flow/cac_final/final.def: OK
    build/flow/cac_mbist/final.def: OK
    build/flow/cac_final_mbist/final.def: OK

and each of the three comparisons fails on a copy of its first DEF with one changed
coordinate, as it must. Sign-off::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist_141: 30 passed; not applicable: rebuilt, levels, faults, record

The recorded figures of the four released revisions are unchanged, and the grade's were
added to ``runs/signoff.csv``. The hand-off views of all five read back without a
finding, the five abstracts agree with the base's in size, pins and pin shapes, and the
stricter antenna deck marks no gate on any of the five GDS files, while the base's GDS
without its diodes fails it, as it must.

The own checks pass in every revision, now seven in every revision but the base (six),
with the SRAM lead check new in all five. Its bad input, the same layout with the
pixel period cut (by 2.5 ns at 8.51 ns and by 0.3 ns in the grade), fails in each::

    own-checks-bad: sram-lead-short fails as it must: SRAM lead: FAIL u_line_buffer.g_store[0].u_store.g_macro[1].u_sram.u_macro:
      u_line_buffer.g_store[0].u_store.g_macro[1].captured_q[61]$_DFF_PP0_ leads it by 0.802 ns, under its minimum of 0.884 ns

The speed grade
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - final_mbist at 8.51 ns
     - final_mbist_141 at 7.09 ns
   * - setup, func, slow (sign-off)
     - +0.171 ns
     - +0.216 ns, SRAM read of store 0's high macro
   * - hold, fast
     - +0.082 ns
     - +0.069 ns
   * - shift, slow setup (crossing and reset bound 7.0 ns)
     - +1.639 ns
     - +1.137 ns
   * - SRAM lead over the capture registers after the ECO
     - 1.22 to 1.37 ns
     - 0.80 to 0.90 ns, 0.218 to 0.313 ns over the least lead
   * - logic cells synthesized, cells placed
     - 30,357, 40,264
     - 30,372, 41,286
   * - cell area
     - 666,856 um2
     - 676,575 um2
   * - power on the workload, memory test (typical corner)
     - 44.4 mW, 34.6 mW
     - 53.2 mW, 41.0 mW
   * - SRAMs by access counts, workload and memory test
     - 
     - 24.7 mW, 42.0 mW (sign-off 7.7 mW and 20.7 mW)
   * - IR drop, workload and memory test
     - VDD 0.082%, 0.072%
     - VDD 0.132%, 0.149%; VSS 0.069%, 0.096%
   * - coverage, mutants
     - 100%, 99.5%; 90%, 100%
     - 100%, 99.5%; 90%, 100%
   * - throughput, latency
     - 1.000, 19
     - 1.000, 19

The lead check after the tree, after its repair and after the ECO gave margins of 0.174
to 0.245, 0.160 to 0.244 and 0.218 to 0.313 ns, each within a picosecond of the timer's
read slack once the nets were repaired. The register tree came out 0.42 ns shorter than
``final_mbist``'s, which took the same amount off the SRAM lead. The release of
``rst_pix_n`` meets recovery with +1.29 ns through the tree that repair builds, up to
21 levels deep.

The bench at 7.09 ns passes all 12 runs, and the workload prints::

    FIGURE latency_cycles 19
    FIGURE pixels_per_clock 1.000

The memory test takes 20,487 cycles, 145.3 us. The power runs' access counts::

    sram_power: 84480 reads at 68.90 pJ, 21120 writes at 80.02 pJ, 2.47 accesses a cycle
    sram_power: 24.75 mW in accesses and 0.0032 mW of leakage, 24.75 mW for the 8 macros
    sram_power: 40960 reads at 68.90 pJ, 40960 writes at 80.02 pJ, 4.00 accesses a cycle
    sram_power: 41.98 mW in accesses and 0.0032 mW of leakage, 41.98 mW for the 8 macros

Release bars
------------

``signoff run --release`` on the same build, with the recorded figures of the run::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults

The grade's bars ran while the make was still in its last sign-off run, the others after
it. The make and the bars together took 156 minutes.

CI
--

``.ci/run`` on a clean clone of commit 5d72bf5 with an empty HOME passed in 1,169 s,
beside a whole sign-off run of the grade, and on one of ae66455, whose changes after
347dfb1 are documents, records and a report of the flow, in 1,091 s alone. It runs the
function checks, synthesis, placement, the early sign-off run, the floorplan check, the placed netlist's equivalence
and the own checks of both test revisions and the grade side by side. The code that CI
builds is the same in 347dfb1.

Not run or not checked
----------------------

* The placed bar of the plan, missed at -3.223 ns before repair (run record place-05),
  listed in ``signoff/pending`` since 52677e3.
* The grade's IR drop with the SRAM current from the access counts. It ran later on
  this run's build (run record signoff-04).
* The kit's density deck, as for every revision.
