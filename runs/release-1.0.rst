release-1.0: both revisions signed off
======================================

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
9e48b1b with an empty build folder and an empty HOME. It laid out both revisions to GDS,
ran the whole sign-off of each, every own check, the vote proof and the hand-off with
its checks, and took 39 minutes, of which the three antenna runs at the end took about ten. ``signoff run --release`` then ran on that build for each
revision.

Since run release-1.0-rc1 (commit 7312729), the configurations leave out the kit's
density deck, whose global rules are the chip's (integration notes, section Fill). The
hand-off gained the stricter antenna check and the worst paths in full, and the vote
proof was added. None of this touches the layout. Both routed DEFs are byte for byte
those of release-1.0-rc1, and the GDS files differ only in their time stamps.

Sign-off's last lines::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: 5 checks passed
    own-checks: 6 checks passed

The release bars, on the same build::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults

The clone stood beside the project's usual checkout, so the lock check found the locked
limits and passed. ``record`` is N/A because the run wrote its figures into
``runs/signoff.csv``, which came out the same as release-1.0-rc1's. ``frozen`` applies
to the final revision only. The drc check notes that density was not checked.

.. list-table::
   :header-rows: 1

   * - 
     - release-1.0-rc1, base
     - release-1.0, base
     - release-1.0-rc1, final
     - release-1.0, final
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF PASS
   * - Checks passed
     - 27 (lock N/A)
     - 29
     - 28 (lock N/A)
     - 30
   * - DRC markers
     - 6, global density rules
     - 0
     - 6, global density rules
     - 0
   * - ``signoff run --release``
     - SIGNOFF FAIL on drc
     - SIGNOFF PASS
     - SIGNOFF FAIL on drc
     - SIGNOFF PASS

Every other figure is the same as in release-1.0-rc1: setup slack +0.882 ns (final
+0.995 ns) in func at the slow corner, hold +0.082 ns (final +0.086 ns) at the fast
corner, shift setup +1.909 ns (final +2.494 ns), 42.5 mW (final 44.3 mW), IR drop VDD
0.085% and VSS 0.058% (final 0.056% and 0.068%), 26,499 logic cells (final 28,627).

Own and hand-off checks, each with its bad input:

* Scan shift, four-state reset (RTL and netlist), floorplan targets, no TopMetal2, SRAM
  supply stubs, and the final revision's SRAM places: all pass, and each fails on its bad
  input.
* Vote proof: EQUIVALENT in both steps (final netlist against final RTL, base RTL
  against the final netlist, on ``choice_0`` and ``choice_1``).
* Views read back with every corner's SPEF, abstracts of both revisions equal, pin
  table equal to the abstract.
* Stricter antenna deck: no gate marked in either revision, so no ratio reaches 200.
  The base's GDS without its 1,067 diodes, the bad input, shows 20 gates at 200 or
  more, 18 of them over 220, the worst at 722.4 on Metal5::

      antenna: 0 gates marked, 0 over 220, 0 other markers, worst ratio 0.0
      antenna: PASS build/checks/antenna/cac.lyrdb
      antenna: PASS build/checks/antenna/cac_final.lyrdb
      handoff-antenna-bad: diodes-removed fails as it must: antenna: FAIL Ant.b_Metal5 ratio 722.4 ...

The fast corner's timing views were written in sessions of their own, and their
clock-to-output arcs are the fast corner's: ``pix_out_data[0]`` rises 0.95 to 1.37 ns
after the clock in ``cac_fast_1p32V_m40C.lib`` against 2.44 to 3.36 ns in the slow view.

Not run: the kit's density deck (the chip's), SRAM insides, glitch power, a scan
capture cycle, and any test of the SRAM arrays.
