signoff-07: release 1.3's speed grade, first sign-off and its clock leaves
=========================================================================

Release 1.3's grade (rebalanced RTL, revision bit cells, 47 spare clusters) was laid out
with the fixes of run place-06 and signed off. All layouts below start from the same
placement (commit 84bc34c's flow, 8 threads) and differ from the tree on.

Setup after routing
-------------------

With the tree's repair keeping 0.1 ns in hand, as every other revision does, sign-off's
slack check gave -0.043 ns on one path (r6)::

    fail setup/func/slow_1p08V_125C: -0.04289 ns, u_line_buffer.g_pick[0].position[1]$_DFFE_PP0P_/Q
      to u_line_buffer.g_store[1].u_store.g_macro[1].write_data_q[37]$_DFF_PP0_/D

The path runs from a read-buffer select at x = 1486 um to the store's buffer at the west
edge and back to the write-data register of the east macro, 2.8 mm of wire, through a
``buf_1`` that drives 700 um. The ECO priced the fix above its gain and left it. Without
the repair after global routing, the tree's repair is the last one before routing, so
for the grade it and the ECO keep 0.3 ns in hand (``CAC_REPAIR_SETUP_MARGIN``,
7863e2a). The whole sign-off then ran on that layout (r8, ``make
signoff-final_mbist_141`` in 35 minutes): setup +0.369 ns, hold +0.037 ns, and 29 checks
passed, among them bench, coverage, mutants, gate simulation, equivalence, structure,
crossings, frozen, DRC, LVS, power and IR drop. The spares needed no entry in any check.
Two failed::

    FAIL  clocks  fail slew/func/typ_1p20V_25C: 364.75 ps (at most 150),
                  u_transfer.g_lowpass[0].channel_5[6]$_DFF_PP0_/CLK; 32 of 5484 pins over
    FAIL  record  cell_area_um2, excepted_endpoints, power_mw, setup_slack_ns, synth_cells,
                  wire_length_um differ from release 1.2's recorded figures

The record check compares with the figures that run release-1.2 recorded for the old
grade, so it is met by recording the new ones in the release run.

Clock leaves
------------

The 32 slow clock pins sit on four leaves of ``buf_2`` and ``buf_4`` whose registers
the tree's repair had moved after the tree was built, making room in the band's full
rows. ``u_transfer.g_lowpass[0].channel_5[6]`` moved from the band's lower edge
(y = 517.9 um) to the south channel (y = 287.3 um), and its leaf buffer at y = 521.6 um
then drove 241 um plus the detour round the SRAM row, 0.61 ns of slew at the slow corner.

::

    try                                                       result
    r9   repair_clock_nets (default length)                   no change, 1314 um limit
    r10  registers fixed during the tree's repair             global route 4.61 m and
                                                              1,060 tracks over, stopped
    r11  repair_clock_nets -max_wire_length 200               484 buffers in 136 trunk and
                                                              leaf nets, slack -7.13 ns,
                                                              SRAM lead 2.0 to 2.8 ns, stopped
    r12  leaf buffers over 0.2 ns slew made larger            3 pins at 154.7 ps
    r14  over 0.15 ns larger, still slow ones split           clocks pass

In r14 (668a1ee) twelve leaf buffers got larger, and the seven that stayed over 0.15 ns
at ``buf_16`` got a ``buf_8`` beside their registers beyond 100 um, so that one pin
hangs on the long wire. Sign-off's clock, slack and electrical checks on r14 (``--only
clocks,slack,electrical``, 7 threads)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.09 setup_slack_ns=0.35791 hold_slack_ns=0.030164

The step report of r14 counts 15 registers of the band outside it after the tree's
repair (14 in the south channel) and no more after the ECO, with the band's rows 97.8%
in use. After the ECO the SRAM leads are 1.13 to 1.33 ns, 0.564 to 0.701 ns above each macro's
least lead. The register tree reaches its registers 1.84 to 2.35 ns after the port in 8
to 12 levels, and the SRAM branch 0.79 to 0.81 ns.

Not run on r14 here: the rest of sign-off, which the release run repeats on the same
commit.
