signoff-06: the speed grade rebuilt from a clean clone
======================================================

``make -j2 signoff-final_mbist_141`` ran on a fresh clone of commit 0e3de8d with an empty
build folder and an empty HOME, so that the grade's sign-off, its memory test power and
the new IR runs with the SRAMs' counted current (run record signoff-04) all come from
committed files. It built the base's and the grade's layouts, signed the grade off, ran
the own checks and their bad inputs, the memory test's power and ``make sram-power``, and
ended with exit 0 after 71 minutes.

The grade's routed DEF came out byte for byte as in run release-1.2 (SHA-256 d39339fe...),
and so did the base's, which the frozen check reads (afc6ff18..., as in
``runs/release-1.0.sha256``)::

    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults
    own-checks: 7 checks passed
    own-checks-bad: sram-lead-short fails as it must: SRAM lead: FAIL u_line_buffer.g_store[0].u_store.g_macro[1].u_sram.u_macro: ...

.. list-table::
   :header-rows: 1

   * - Run (typical corner)
     - power
     - VDD drop
     - VSS drop
   * - workload
     - 53.19 mW
     - 0.132%
     - 0.069%
   * - workload, SRAMs topped up to the counts
     - 70.25 mW
     - 0.132%
     - 0.069%
   * - memory test
     - 40.96 mW
     - 0.149%
     - 0.096%
   * - memory test, all eight SRAMs at the busy rate
     - 104.26 mW (bound, not the block's power)
     - 0.149%
     - 0.096%

Every figure equals run signoff-04's and run release-1.2's. The row of
``signoff/pending`` was present, as in run signoff-05. The hand-off and the other four
revisions were not part of this run.
