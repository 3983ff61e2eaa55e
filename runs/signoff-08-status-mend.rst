signoff-08: the status transfer's and the waiting set's mend, all five revisions
=================================================================================

Two faults of the released RTL were mended in every revision that has them (design
review rows 88 and 89). In ``cac_cfg_sync`` the status transfer's ``transfer_events``
and ``transfer_count`` were cleared by ``rst_pix_n``, and in the test revisions a send
during the reset reloaded ``transfer_result``, while the register domain's synchronized
request could still load them. The transfer registers now have no reset and load only
with a send, and a send waits for a flop that the reset clears and that rises one cycle
after the release. In the test revisions a start refused because of a waiting set with
``ENABLE`` = 1 now drops that set, so a stopped stream can no longer block the memory
test program (commit 5e6aea2, patches regenerated). The bench of the test revisions got
``test=stalled_commit`` and the changed check of ``test=mbist``, and every revision got
the own check ``status-transfer`` with its bad input (735a383, 342dbaa). Both new tests
fail on the RTL before the mend.

Layout
------

The five revisions were laid out again with the mended RTL at 8 threads (8 minutes for
all five, two side by side). Sign-off's slack, electrical and clock checks passed at once
on base, final, base_mbist and final_mbist. The grade failed::

    fail setup/func/slow_1p08V_125C: -0.073168 ns (at least 0),
      u_window.g_row[1].g_column[0].pixel[11]$_DFF_PP0_/Q to
      u_sharpness.g_channel[1].activity_3[0][10]$_DFF_PP0_/D; 2 of 11619 endpoints miss

The routed layout went into the ECO at -0.221 ns on 54 ends, and the ECO's repair ended
at -0.077 ns on two, the same two. The path has 28 cells of sharpness stage 3's absolute
difference and adder, and its launch register's clock arrives 2.128 ns after the port
against 1.876 ns at the capture register: the window's gated branch has four buffer
levels after its gate and ends in a ``buf_4`` leaf that drives eight registers and
103 fF at 0.18 ns of slew. The repair leaves clock nets alone. Two tries on the ECO's
own repair, a higher price on area and more rounds of optimization, gave -0.129 ns and
-0.077 ns. The grade's ECO now gives the leaf of every launch register whose path still
fails after its first setup repair the next larger buffer, repairs setup again, and then
repairs hold as before (23ee646). One leaf changed, ``buf_4`` to ``buf_8``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grade, sign-off timer
     - Setup
     - Hold
     - Ends failing
   * - ECO as in release 1.3
     - -0.073 ns
     - +0.038 ns
     - 2
   * - ECO with the launch leaf
     - +0.134 ns
     - +0.039 ns
     - 0

The clean run
-------------

``make -j2 signoff handoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of 3e9969b with
an empty build folder and an empty HOME, from its first stage, and ended with exit 0
after 130 minutes. Its five routed DEFs are byte for byte those of the layouts above.
Sign-off::

    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cac_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cac_final_mbist_141: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote every revision's figures into ``runs/signoff.csv``. Own checks
passed, 7 in base and 8 in each other revision, with ``status-transfer`` among them, and
every bad input failed as it must. The equivalence checker proved all five routed
netlists equal to their RTL, and each copy with one changed gate failed. The hand-off
views of all five read back without a finding, and the stricter antenna deck marked no
gate. The mutant survivors are the same as in release 1.3, four in base and final and
three in the others.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 16

   * - Revision
     - Setup (ns)
     - Hold (ns)
     - Logic cells
     - Power (mW)
     - Release 1.3 setup
   * - base
     - +0.907
     - +0.078
     - 26,521
     - 41.3
     - +0.882
   * - final
     - +0.688
     - +0.072
     - 28,613
     - 43.5
     - +0.995
   * - base_mbist
     - +0.805
     - +0.065
     - 28,185
     - 43.4
     - +1.085
   * - final_mbist
     - +0.104
     - +0.093
     - 30,338
     - 43.6
     - +0.171
   * - final_mbist_141
     - +0.134
     - +0.039
     - 30,775
     - 58.1
     - +0.358

The grade's metal fix trial on this layout finds eight stages that cannot take the
farthest spare, against three in release 1.3's layout::

    Slack after the fix below 0: u_window stage 2 (-0.402), u_sharpness stage 3 (-0.419),
    u_sharpness stage 4 (-0.262), u_sharpness stage 6 (-0.208), u_sharpness stage 7
    (-0.111), u_vote stage 9 (-0.066), u_line_buffer u_capture_gate (-0.015),
    u_line_buffer u_write_gate (-0.173)

The step report of the grade gives -0.971 ns on window stage 2 after global placement,
before the placer's electrical repair and legalization, and 5 of the band's registers
outside the band after the tree, with the band's rows 97.0% in use. The placed bar is
read on the placed design (``make -f flow/flow.mk stages``), where this layout gives
-0.402 ns on window stage 2 (run record signoff-09). CI passed on a clean clone of
3e9969b in 1,100 s.

The release bars (``signoff run --release``) then ran on this build, side by side at 2
and 3 threads each::

    SIGNOFF PASS cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cac_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults

Not run here: the density deck.
