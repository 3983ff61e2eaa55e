signoff-03: clean rebuild with the frozen outline and the hand-off views
========================================================================

``make signoff handoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of 651575c in
22 minutes 41 seconds. Since signoff-02 the floorplan takes the frozen core size instead
of deriving it, the bench has the test for an early start of frame in the drain and
for a register reset during an access, and the hand-off views are new. The RTL is the
same.

The floorplan stage reported the same core (1893.12 by 1183.14 um, 49.8%), and the
layout came out identical to signoff-02: the same setup slack (+0.205 ns), hold slack
(+0.060 ns), cell area (605,344 um2), placed cells (37,458) and IR drop (VDD 0.104%,
VSS 0.078%). The sign-off command gave SIGNOFF PASS again. The control mutants now
score 95% (19 of 20), with survivor 104 caught. The own checks passed, and the hand-off
check read every view back without a finding.

.. code-block:: text

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: 5 checks passed
    [INFO GRT-9038] Overflow: 34 tracks on 33 gcell edges, 4 edges short of tracks.

runs/signoff.csv holds this run's recorded figures.
