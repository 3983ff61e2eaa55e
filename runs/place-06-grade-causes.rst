place-06: causes of place-05's routed losses
============================================

Run place-05's rebalanced netlist of the speed grade met the placed bar but routed at
-1.67 ns of setup, and the ECO then lost 3.2 ns of recovery. Spare cells change the
netlist again, so we looked for the causes before adding them. The same netlist was laid
out with the released flow through detailed routing and the ECO (run r0 below), and
``make -f flow/flow.mk step-report`` timed every saved step in ``func`` and ``shift``
with that step's wires: placement estimates up to the tree, global routes, then the
extracted layout. It also counts the pixel band's registers inside and outside the band.
All runs are at 8 threads on ebcd0ac with place-05's grade patch, r1 and r2 with the
settings that became b595ee0, and each repeats exactly.

Setup
-----

Slow corner, ``func`` (ns)::

    step                      r0 setup   band registers in / out
    global placement           -1.438     1585 / 0
    repair at placement        -0.398     1582 / 0
    detailed placement         -0.391     1580 / 2
    tree and its repair        +0.237     1580 / 2
    global route, repaired     -0.421     1554 / 28
    detailed route             -1.669     1554 / 28
    ECO                        -1.544     1554 / 28

The placement lines' worst endpoints are SRAM capture registers and the frame control,
which the tree mends. The loss appears at the repair after global routing. Cell positions
before and after each command of that step showed that its setup repair alone moves the
cells: about 100 gates and 26 registers left the band's edge rows and landed 220 um
straight across an SRAM row in the channel beside it (``_31844_``, an XOR2 of low-pass
lane 2, went from y = 525 um to y = 291 um). The worst routed path then ran from
``u_transfer.g_lowpass[2].g_width_3.outer_4[7]`` in the south channel through the band to
an XOR2 in the channel and back, 1.8 ns in that one gate and its wire. Routed wire grew
from 2.78 m to 3.21 m.

The cause is room. Row area in use after placement and after the repair at global route,
by area (the step report's ``rows`` lines)::

    area                 placed    after the repair
    pixel band           91.4%     97.0%
    east strip           97.0%     99.9%
    south channel        61.7%     69.3%
    north channel        63.3%     69.3%
    west corridor        34.5%     36.0%
    column gap           37.9%     41.5%

Routed estimates read about 0.6 ns worse than placement ones, so the repair upsized 1,152
cells and added 1,932 buffers, in rows that had nothing left. It then makes room by moving
neighbours to the nearest free rows, which in the band lie across an SRAM row. Repeating
the repair with ``-skip_cell_moves`` or ``-skip_placing_again`` moved the same cells, and
so did the repair with its moves restricted: the moves come from making room, not from its
placement moves. The congestion map of global routing was the same in every run: 27
tracks over on 25 gcell edges, worst at the north mouth of the column gap, which detailed
routing cleared. The layout picture at its full size shows the band and channel cells
only as wire colour, so the cell positions above are the evidence.

Recovery
--------

The tree and its repair met recovery with +1.099 ns in ``func`` and +1.346 ns in
``shift``, and the routed design still did (+1.185 and +1.618 ns). The ECO's electrical
repair found 119 reset and clear nets that switching neighbours could flip and buffered
them into chains (``RSZ-9970``), which left recovery at -3.211 ns in ``func`` and
-2.999 ns in ``shift``. No limit asks for that buffering, and sign-off does not time
crosstalk.

Fixes
-----

Both are settings of the grade alone (``flow/config.mk``), so the released revisions lay
out as before:

#. ``SKIP_INCREMENTAL_REPAIR = 1``: no repair after global routing. The tree's repair on
   placement estimates and the ECO on the extracted layout do the work.
#. ``CAC_ECO_KEEP_RESET_TREES = 1``: the ECO marks every net from a reset's source through
   buffers and the test bypass multiplexers to the clear pins as not to be touched
   (``flow/eco.tcl``). The tree built before routing already meets recovery.

::

    step                      r0        r1 (fix 2)   r2 (fixes 1 and 2)
    global route, setup       -0.421    -0.421       -0.266 (before any repair)
    detailed route, setup     -1.669    -1.669       +0.305
    ECO, setup                -1.544    -1.056       +0.299
    ECO, recovery func        -3.211    +1.150       +1.181
    ECO, recovery shift       -2.999    +1.609       +1.609
    ECO, hold                 +0.063    +0.070       +0.065
    band registers out        28        28           2
    routed wire (m)           3.21      3.21         2.78

Sign-off's slack and electrical checks on r2's layout (``--only slack,electrical``,
4 threads) gave setup +0.384 ns and hold +0.062 ns over both modes and corners, and every
electrical item passed. Its SRAM leads after the ECO were 1.150 to 1.231 ns, 0.509 to
0.673 ns above each macro's least lead, against 0.22 ns in release 1.2. Detailed routing
and the ECO left no DRC or antenna violation.

Not run on these layouts: the rest of sign-off, the own checks, power. The layout tool
still reports reset nets that a neighbour could disturb (``RSZ-9971``) after the ECO,
since it now leaves them alone; sign-off has no crosstalk check, so this stays a known
limit of the grade.
