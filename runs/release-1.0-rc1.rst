release-1.0-rc1: both revisions from a clean checkout
=====================================================

This run was first recorded as release-1.0. It failed the release on the global density
rules, which the configurations then left to the chip, and the release was built again
as run release-1.0.

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
7312729 with an empty build folder. It laid out both revisions to GDS, ran the whole
sign-off of each, every own check and the hand-off views, and took 27 minutes. The run
before it (commit a1c4652, same layouts) stopped only at the check of the pin table in
the integration notes, which had been written from a layout before the pins were frozen;
the table was written again from the abstract, and nothing else changed.

Sign-off's last lines::

    SIGNOFF OPEN cac (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cac_final (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record
    own-checks: 5 checks passed
    own-checks: 6 checks passed

The clone stands outside the project's usual place, so the lock check had no lock to
compare with and printed N/A; in the checkout the lock check passes. ``record`` is N/A
because the run wrote the figures into ``runs/signoff.csv``.

The only open check is DRC, on the kit's global density rules, which
``signoff/pending`` lists. Every other rule of the main and extra decks passes, and no
800 um window fails a local density rule.

.. list-table::
   :header-rows: 1

   * - Layer (rule, minimum)
     - Base
     - Final
   * - Activ (AFil.g, 35%)
     - 33.08%
     - 33.26%
   * - Metal1 (M1.j, 35%)
     - 35.77%
     - 36.13%
   * - Metal2 (M2.j, 35%)
     - 28.02%
     - 28.10%
   * - Metal3 (M3.j, 35%)
     - 33.55%
     - 33.72%
   * - Metal4 (M4.j, 35%)
     - 35.94%
     - 35.88%
   * - Metal5 (M5.j, 35%)
     - 30.30%
     - 29.72%
   * - TopMetal1 (TM1.c, 25%)
     - 10.52%
     - 10.52%
   * - TopMetal2 (TM2.c, 25%)
     - 0.00%
     - 0.00%

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup slack, func, slow corner (ns)
     - +0.882
     - +0.995
   * - Hold slack, fast corner, both modes (ns)
     - +0.082
     - +0.086
   * - Setup slack, shift, slow corner (ns)
     - +1.909
     - +2.494
   * - Clock latency / skew / port skew (ns)
     - 1.64 / 0.18 / 0.088
     - 1.87 / 0.25 / 0.135
   * - Clock slew, typical corner (ps)
     - 61.4
     - 65.1
   * - SRAM clock lead over the capture registers, slow corner (ns)
     - 0.907 to 1.015
     - 1.136 to 1.249
   * - Global route before detailed routing
     - no overflow
     - no overflow
   * - Logic cells synthesized / cells placed
     - 26,499 / 36,476
     - 28,627 / 38,418
   * - Utilization (plan's definition)
     - 49.82%
     - 53.35%
   * - Power on the workload (mW)
     - 42.5
     - 44.3
   * - IR drop VDD / VSS
     - 0.085% / 0.058%
     - 0.056% / 0.068%
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.4%
   * - Mutants caught, all / control
     - 90% / 95%
     - 90% / 95%
   * - Scan chains (flip-flops)
     - 648 x 6, 649, 281
     - 677 x 6, 678, 363

The SRAM clock lead is what the flow prints after the ECO. The global route of the base
had 8 tracks over capacity after its first pass, none short of real tracks, which the
later passes and repair removed before detailed routing. The final revision's frozen
check (pins, pin order, outline against the base's routed layout) passes, and its SRAMs
stand where the base has them.

``signoff run --release`` on the same build, for each revision, fails on the density
rules alone, which a release does not accept as pending::

    SIGNOFF FAIL cac (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL cac_final (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults
