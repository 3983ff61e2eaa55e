release-1.1: four revisions signed off
======================================

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
6b58ef7 with an empty build folder and an empty HOME. It laid out all four revisions to
GDS, checked release 1.0's two routed DEFs against the checksums of run release-1.0,
ran the whole sign-off of each revision, every own check, the vote proof, the memory
test's own power and IR on both test revisions, and the hand-off with its checks, and
took 66 minutes. ``signoff run --release`` then ran on that build for each revision,
partly beside the end of the run.

Release 1.0 came out as released::

    build/flow/cac/final.def: OK
    build/flow/cac_final/final.def: OK
    released-layouts: a changed DEF fails as it must

Sign-off's last lines::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: 5 checks passed
    own-checks: 6 checks passed      (cac_final, cac_mbist and cac_final_mbist)

The release bars, on the same build::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist: 31 passed; not applicable: rebuilt, levels, faults

``record`` is N/A because the run wrote its figures into ``runs/signoff.csv``. Release
1.0's rows came out unchanged, and the test revisions got rows of their own. The drc
check notes that density was not checked.

.. list-table::
   :header-rows: 1

   * -
     - base
     - final
     - base_mbist
     - final_mbist
   * - setup slack, func, slow
     - +0.882 ns
     - +0.995 ns
     - +1.085 ns
     - +0.171 ns
   * - hold slack, fast
     - +0.082 ns
     - +0.086 ns
     - +0.084 ns
     - +0.082 ns
   * - setup slack, shift, slow
     - +1.909 ns
     - +2.494 ns
     - +2.084 ns
     - +1.639 ns
   * - logic cells, placed cells
     - 26,499, 36,476
     - 28,627, 38,418
     - 28,164, 38,081
     - 30,357, 40,264
   * - utilization (plan's definition)
     - 49.82%
     - 53.35%
     - 53.12%
     - 56.64%
   * - power on the workload, SRAMs alone
     - 42.5 mW, 6.4 mW
     - 44.3 mW, 6.4 mW
     - 43.6 mW, 6.4 mW
     - 44.4 mW, 6.4 mW
   * - IR drop on the workload, VDD and VSS
     - 0.085%, 0.058%
     - 0.056%, 0.068%
     - 0.107%, 0.071%
     - 0.082%, 0.053%
   * - memory test: power, SRAMs alone
     -
     -
     - 34.5 mW, 17.2 mW
     - 34.6 mW, 17.2 mW
   * - memory test: IR drop, VDD and VSS
     -
     -
     - 0.107%, 0.052%
     - 0.072%, 0.070%
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.4%
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants caught, all and control
     - 90%, 95%
     - 90%, 95%
     - 90%, 100%
     - 90%, 100%

Every figure of base and final is that of run release-1.0. The memory test's power and
IR come from ``make test-power``: the same configuration with the bench run
``test=mbist`` as the workload, over the window from the fault-free test's ``START``
write (658 ns) to its ``DONE`` (175,046 ns), which the run prints as ``power_start_ns``
and ``power_end_ns``. The SRAMs draw 17.2 mW in the test against 6.4 mW in video, since
four of them are accessed in every cycle, while the rest of the block stands still, so
the block draws 9 to 10 mW less than in video and both rails stay far inside 3%::

    SIGNOFF PARTIAL cac_mbist (not signed off): 2 passed; ...      power, ir
    SIGNOFF PARTIAL cac_final_mbist (not signed off): 2 passed; ... power, ir

Own and hand-off checks, each with its bad input:

* Scan shift, four-state reset (RTL and netlist), floorplan targets, no TopMetal2, SRAM
  supply stubs, and the other revisions' SRAM places against the base's: all pass, and
  each fails on its bad input.
* Vote proof: EQUIVALENT in both steps.
* Views of all four revisions read back with every corner's SPEF. The abstracts of the
  other three equal the base's (165 pins, 288 pin shapes, 0 findings each), and the pin
  table equals the abstract.
* Stricter antenna deck: no gate marked in any revision. The base's GDS without its
  diodes, the bad input, fails at ratio 722.4 on Metal5 as in run release-1.0::

      antenna: 0 gates marked, 0 over 220, 0 other markers, worst ratio 0.0

Mutant survivors: three in each test revision, numbers 13, 20 and 22 (base_mbist) and
14, 23 and 26 (final_mbist). They are the reset synchronizer of one line store bypassed,
``frame_events`` never reset, and the row index saturating at 5, which run record
signoff-02 shows no input within the specification can reach. The memory test's own
logic has no survivor.

Not run: the density deck (the chip's rule), a capture cycle of scan test, and the bench
cases named as not tested in the design review (rows 45 and 47).

After the run, commit 36c8fed merged the two copies of the flow's buffer insertion (the
port-buffer step and the ECO's bare-input repair) into one proc. A clean layout of all
four revisions from 36c8fed gave routed DEFs byte for byte those of this run.
