eco-01: what a one-gate metal fix costs on each stage of the speed grade
=======================================================================

A fix after the base layers are ordered moves, sizes and buffers nothing, so it spends
the routed slack of the path that it joins. ``make metal-fix-trial`` measures that on a
copy of the grade's routed database: for each pixel stage, for the SRAM capture, the
line-store write data and the frame control, it cuts the net into the worst setup
endpoint and puts between them the spare NAND2 of the cluster farthest from the net's
driver within the 120 um rule (a NOR2 where earlier stages have taken every NAND2 in
reach). Both inputs of the gate take the old net, so it inverts and the function is not
kept. Only the touched nets are routed again, the fill is taken out and put back, and
sign-off times the start and the copy in ``func`` at the slow corner with its derates.
Its frozen check holds the copy to the start with ``keep = ["base_layers", "pins",
"outline"]``.

The figures are those of the layout of commit 668a1ee (run signoff-07's r14, the layout
that the release run rebuilds), in 5 minutes at 4 threads::

    stage              source        spare  um     before   after    lost
    window 2           a22oi_1       NAND2  89.8   +0.422   -0.367   0.789
    sharpness 3        nand2b_1      NAND2  117.8  +0.538   -0.247   0.786
    sharpness 4        xnor2_1       NAND2  91.8   +0.901   +0.221   0.681
    sharpness 5        a21oi_1       NAND2  47.3   +0.818   +0.590   0.228
    sharpness 6        a22oi_1       NAND2  113.6  +1.258   +0.371   0.887
    sharpness 7        xor2_1        NAND2  69.8   +0.728   +0.211   0.517
    sharpness 8        nand3_1       NAND2  35.9   +1.034   +0.733   0.301
    vote 9             and2_1        NAND2  18.4   +0.613   +0.413   0.199
    vote 10            nand2_1       NAND2  41.9   +4.508   +3.828   0.680
    transfer 11        o21ai_1       NAND2  47.5   +1.927   +1.664   0.263
    transfer 12        xnor2_1       NAND2  40.1   +1.057   +0.641   0.416
    transfer 13        xor2_1        NOR2   58.5   +2.199   +1.658   0.541
    transfer 14        inv_1         NAND2  106.1  +1.600   +1.285   0.315
    desaturation 15    buf_1         NOR2   108.6  +2.970   +2.677   0.294
    desaturation 16    xnor2_1       NAND2  25.7   +0.837   +0.503   0.334
    desaturation 17    xnor2_1       NAND2  100.5  +2.334   +1.728   0.606
    SRAM capture       buf_1         NAND2  114.1  +0.558   +0.074   0.483
    write data         buf_1         NAND2  104.1  +0.360   -0.237   0.597
    frame control 1    dlygate4sd1   NAND2  42.3   +2.246   +2.051   0.195
    frame control      o21ai_1       NAND2  61.9   +0.936   +0.609   0.327

    Frozen check: pass, base_layers 0 changes, pins 0 changes, outline 0 changes
    Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 54

Every source on these paths has a drive of 1, and the loss ranges from 0.20 to 0.89 ns,
more than the plan's 0.3 ns wherever the spare stands more than about 60 um away. Three
stages cannot take a one-gate fix at the farthest spare: window stage 2 (-0.367 ns after
it), sharpness stage 3 (-0.247 ns) and the line-store write data (-0.237 ns). Vote stage
9 (+0.613 ns before) and the SRAM capture (+0.558 ns) keep less than the 0.7 ns that a
far spare can cost, though their nearest spares here stood close. A fix on those paths
must take a spare near its source, or mend the stage in a way that shortens the path as
well.

The router moved 54 nets for 53 edited ones, all in metal. The trial's own timing gave
losses within 0.06 ns of sign-off's. Not run on the copy: function (the gates invert),
hold, DRC and LVS.
