release-1.1.1: resets inside the memory test's crossings
=========================================================

Release 1.1 left two gaps in the test revisions' bench. No run put a reset inside the
three crossings that the memory test added (the start handshake, the result transfer
and the request to send the result again), so design review rows 45 and 47 rested on
the crossing structure alone. And the bench could bound the cycle of ``DONE`` only
through the register port, whose crossing spreads over several ``clk_pix`` cycles, so a
result one cycle late passed every run.

Release 1.1.1 closes both in the bench and in assertions, with no change to the logic.

* The runs ``test=resets`` of both test revisions now sweep ``rst_pix_n``,
  ``rst_reg_n`` and both together, each at its minimum length, over every cycle of the
  three crossings: 36 ``clk_pix`` and 15 ``clk_reg`` cycles of the start handshake, 20
  and 7 of the result transfer at a test's end, and 28 and 12 of the request to send
  again, 202 points split over seeds 1 to 3. Each point starts from random settings,
  clock phase and test state, with a fault planted in every test, polls
  ``MBIST_STATUS`` back to back through the reset and checks the outcome that the
  interface document gives. Each seed ends with a whole test with a fault planted.
* Three assertions in ``cac_mbist`` hold the cycle of ``DONE``: the first operation in
  the cycle after the judgement, one operation a cycle in March order, and ``DONE`` six
  cycles after the last operation. Together they place ``DONE`` in the 20,487th cycle
  from the judgement (specification, section Verification of the memory test).
* The sweep found no fault in the RTL. It found four cases for which the interface
  document gave no outcome, which it now states: a start judged again after
  ``rst_pix_n`` is honoured even where ``ENABLE`` = 1 was active, and its test runs
  before the held set is fetched again, with ``COMMIT_PENDING`` at 1; a start under
  ``rst_reg_n`` can also be refused; ``rst_pix_n`` in the result transfer and in the
  request to send again; and both resets together.

Each new check was seen to fail on a bad input::

    fail_reset (rst_pix_n clears the transfer's fail bits, row 45's hazard):
      fail run/test=resets,seed=1: BENCH FAIL result transfer, rst_pix_n at clk_pix cycle 4: MBIST_STATUS 00010002
      fail run/test=resets,seed=2: BENCH FAIL result transfer, rst_pix_n at clk_pix cycle 5: MBIST_STATUS 00010002
      fail run/test=resets,seed=3: BENCH FAIL result transfer, rst_pix_n at clk_pix cycle 3: MBIST_STATUS 00010002
    result one cycle late, sign-off's bench:
      fail run/test=mbist: %Error: cac_mbist.sv:264: Assertion failed in cac_tb.dut.u_mbist.result_on_time
    result one cycle late, make own-checks-bad:
      own-checks-bad: result-late fails as it must: ... cac_mbist.sv:264: ... concurrent assertion failed

The first was a one-time copy of ``cac_cfg_sync`` with a reset on the transfer's fail
bits, under sign-off's bench check. Three more such copies also failed every seed: a
start acknowledge set by ``rst_pix_n``, no request to send again after ``rst_reg_n``,
and no status transfer after ``rst_pix_n``. ``test=mbist`` alone passed the first two.
The late result is a scripted bad input in ``make own-checks-bad`` of both test
revisions, which CI runs. Without the assertions the bench's own checks pass that copy:
its ``test=mbist`` prints BENCH PASS, and only ``result_on_time`` fails.

The run
-------

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
75f5f69 with an empty build folder and an empty HOME, and took 89 minutes, against 66 in run release-1.1.
``signoff run --release`` then ran on that build for each revision, and the whole took
136 minutes. The assertions leave
no cell behind, so the synthesized netlists of both test revisions are byte for byte
those of run release-1.1, and so are all four routed DEFs::

    build/flow/cac/final.def: OK
    build/flow/cac_final/final.def: OK
    build/flow/cac_mbist/final.def: OK
    build/flow/cac_final_mbist/final.def: OK

Each of the three comparisons fails on a copy of its first DEF with one changed
coordinate, as it must. Sign-off::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars, on the same build::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed (5 in the base, 6 in each other revision), and every hand-off
check with its bad input. Every figure of ``runs/signoff.csv`` came out as run
release-1.1 recorded it, so the file is unchanged: timing, power, IR drop, cell counts,
coverage (lines 100% in all four, branches 99.3% to 99.5%) and mutants (90% of all and
95% or 100% of control). The survivors are the same three in each test revision, the
base logic that run record signoff-02 shows no input within the specification reaches. The
memory test's own power and IR drop (``make test-power``, over the fault-free test of
``test=mbist``, which the sweep does not change) came out as in run release-1.1: 34.5
and 34.6 mW with the SRAMs at 17.2 mW, and 0.107% and 0.072% on the worse rail.

The sweep lengthens each ``test=resets`` run from about 0.24 ms to about 3.4 ms of
simulated time, 2.7 to 3.8 s in the RTL bench, and the gate simulations most. The
sign-off command's check times, which also depend on what ran beside them:

.. list-table::
   :header-rows: 1

   * - check, seconds
     - base_mbist, release-1.1
     - base_mbist, release-1.1.1
     - final_mbist, release-1.1
     - final_mbist, release-1.1.1
   * - bench
     - 303
     - 245
     - 726
     - 404
   * - gatesim
     - 979
     - 1,377
     - 1,087
     - 1,559
   * - mutants
     - 1,187
     - 1,417
     - 1,171
     - 1,621

CI (``.ci/run``) passed in 999 s (17 minutes) on a clean clone of 75f5f69 with an empty
HOME, beside this run.

Not covered
-----------

* Inside the start handshake the expected outcome comes from derived timing. Between
  the fifth and the ninth ``clk_reg`` edge after the one that samples ``START`` either
  outcome, the start judged again or lost, is accepted.
* A finished test is a rare start state of a point (4 of 202 in ``final_mbist``),
  because each costs a whole test of 174 us of simulated time.
* The sweep's random faults leave out a bit that cannot fall, whose first failing
  compare depends on what the macro held before the test. ``test=mbist`` plants it.
* The assertions run in the RTL bench only. The gate netlists have no assertions, and
  their runs check the result through the register port as before.
