place-05: RTL rebalancing of the speed grade, not taken
=======================================================

The trial (run record place-04) met sign-off timing at 7.09 ns, but before any repair
its placed design missed the period by 3.2 ns, against the 5% (0.35 ns) that the base
met before routing. We rebalanced the RTL inside the 19 stages to meet that bar, on top
of commit 0a8bb4d, and laid each netlist out with the released flow. No stage and no
register on a counted path was added, every flop and clock gate stayed, and the bench
gave the same output line for line.

The moves that met the bar, in ``cac_frame_ctrl``, ``cac_line_buffer`` and
``cac_window``:

#. ``slot_virtual`` decoded from the frame control's state register instead of from the
   late ``virtual_pixel``.
#. Each line store builds its own write word, taking a virtual line's pixel from the
   store before it in the rotation. Synthesis had kept one memory-test multiplexer for
   all eight write-data registers, since the eight are equal, and drove them across both
   channels from one weak gate. That was the trial's -3.2 ns.
#. Each store keeps a one-hot copy of the read-buffer entry and pixel parity, 24 flops,
   in place of the select that fanned out to 720 buffer inputs across the bank.
#. Each window row holds a one-hot choice of its source, loaded at a line end, 20 flops,
   so that stage 2 needs one select.

After global placement at the slow corner, before repair, leaving out the 512 capture
registers whose slack comes from the SRAM branch (ns)::

    group                          trial     rebalanced
    line buffer write data        -3.223      +0.168
    window stage 2                -0.608      +0.456
    frame control, ungated        -0.323      +0.605
    sharpness stage 4             -0.328      +0.714
    sharpness stage 3             -0.288      -0.205
    vote stage 9                  -0.077      -0.089
    even pixel, recovery          -0.041       met

Synthesis grew from 30,380 to 30,857 logic cells and from 5,440 to 5,484 flops.

Routed, the rebalanced netlist failed where the trial had passed. Sign-off's slack check
on the layout at 4 threads gave setup -1.706 ns (``u_sharpness.g_channel[1].divisor_5``
to ``reciprocal_6``) and recovery -3.463 ns in ``shift`` from ``rst_pix_n``. At the
flow's 8 threads the tree and its repair ended at +0.24 ns with SRAM leads of 1.01 to
1.11 ns, but the routed design stood at -1.67 ns before the ECO, and the ECO's repair
then buffered 119 reset and clear nets against crosstalk into chains, which left
recovery at -3.2 ns. Global routing's wire length rose from 3.19 m to 3.58 m and its
overflow with it. The stage report of the routed layout shows the cause: sharpness and
low-pass cells that repair had pushed out of the pixel band into the channel above it,
whose nets detour 1.9 to 3.7 mm round an SRAM row.

Three variants were laid out as well: move 1 alone routed at -1.00 ns (-2.11 ns after
the ECO), moves 3 and 4 without 2 at -4.68 ns, and others between -0.30 and -1.36 ns at
placement. Paths that no move touched shifted by 0.3 to 1 ns from one netlist to the
next, so at this clock the layout is sensitive to any change of the netlist, and the
trial's +0.216 ns is not a margin that a changed netlist can count on.

We kept ``final_mbist``'s logic for the grade, whose layout meets every timing check of
sign-off, and left the placed bar missed at -3.223 ns. Meeting it and routing as well
needs more room for the pixel band's logic or a flow that keeps it there after
repair, which this release does not attempt.

Not run on the rebalanced netlists: gate-level simulation, DRC, LVS, power.
