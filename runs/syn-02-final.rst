syn-02: first synthesis of the final revision
=============================================

The final revision's RTL (the base with ``eco/final.patch``) was synthesized with the
base's script and constraints at 8.51 ns and the slow corner, four threads. Three
versions were built on the way to the one now in the patch.

The first kept the base's vote logic, 18 threshold comparators that decide the choice
for each of the four previous choices, and added the lead beside it. Stage 9 then held
the latest path (``u_vote.candidate_lead``) with 0.04 ns to spare. The second forms the
winner from the signs of the three biased differences and takes the lead from the same
differences, so the margin test becomes one compare per candidate. The stage-9
registers keep their names, and the bench's vote runs pass on it. It left the latest
path in the sharpness trees, as in the base. The third is the second with the review's
fixes: the edge flag from the raw activity in stage 6 against the new ``ACTIVITY``
field, the unbiased lead at column 0, and the bypass flag carried with the pass flag.

.. list-table::
   :header-rows: 1

   * - Version
     - Logic cells
     - Flops
     - Clock gates
     - Cell area um2
     - Estimated slack ns
     - Latest path
   * - base (syn-01 netlist, rebuilt)
     - 26,507
     - 4,818
     - 56
     - 447,583
     - +0.05
     - window to sharpness stage 3
   * - lead beside the base vote
     - 28,697
     -
     -
     -
     - +0.04
     - vote stage 9
   * - lead and choice from one set of differences
     - 28,401
     - 5,042
     - 59
     - 474,524
     - +0.15
     - window to sharpness stage 3
   * - with the review's fixes (in the patch)
     - 28,635
     - 5,103
     - 59
     - 480,136
     - +0.21
     - window to sharpness stage 3

The final revision has 8.0% more logic cells than the base, as the requirements expect.
On the first placement of this netlist in the frozen outline the floorplan check gives
53.35% utilization (plan's definition), inside its band of 52% to 56%, and the eight
SRAMs stand where the base has them.

Not checked here: the equality of the new vote choice with the base's is shown by the
bench's vote runs and by a unit comparison over 431,072 score, margin and bias cases
during development, not by a proof. The slack is synthesis's own estimate of the
layout.
