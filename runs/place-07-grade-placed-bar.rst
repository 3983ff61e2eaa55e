place-07: placed bar of release 1.3's speed grade, not met
=========================================================

The placed bar asks for setup within 5% of the period (-0.35 ns) at the slow corner after
placement, before timing repair, over every endpoint but the 512 SRAM capture registers.
Place-05's rebalanced netlist met it at -0.205 ns. Release 1.3's netlist adds the
revision bit cells (45 logic cells and 8 tie cells) and, in the layout, the spare
clusters. We placed it three ways, each with the flow of b595ee0 or later at 8 threads,
and read ``stages_placed.txt`` (``make -f flow/flow.mk stages``).

::

    layout                                        worst group, slack
    as synthesized, no spares (r3, ec028a3)       line buffer read enable  -0.815
                                                  sharpness stage 3        -0.461
                                                  frame control            -0.399
    frame control held in the column gap (r4)     memory test engine       -1.717
                                                  frame control            -1.119
    timing weights of placement doubled (r5)      line buffer read enable  -1.623
                                                  frame control            -0.940
    with the spares (r8, 7863e2a)                 sharpness stage 3        -0.703
                                                  frame control            -0.332

Without the spares, the worst paths start at ``u_frame_ctrl.row_index`` and
``u_frame_ctrl.state``, which the placer put in the east strip (53 of the frame
control's 88 ungated registers), and run to the read enables and write data of the line
stores at the west end of the bank. Holding the frame control in the column gap, between
the window, the eight stores and the settings, moved the failure to the memory test's
engine and to the settings from the east strip. Doubling the placer's net weights
(``-timing_driven_net_weight_max 10``) made the read enables worse. With the spares the
worst path is sharpness stage 3, about 30 gates from a window register through an
absolute difference and two adder levels to ``activity_3``, with an unsized inverter at
its start; stage 4 has +1.4 ns to spare.

The same RTL placed from -0.2 to -0.8 ns as cells were added elsewhere, while the
routed layouts of all of them passed setup after the tree. The bar stays missed at
-0.703 ns in ``signoff/pending``. Meeting it would take a move of the last adder level
of stage 3 into stage 4, about 300 more flip-flops in the fullest area of the block,
which this release does not make.

Not run on r3 to r5: routing, sign-off.
