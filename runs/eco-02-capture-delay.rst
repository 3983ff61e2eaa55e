eco-02: later capture clocks on the grade's short stages
=========================================================

After run signoff-09, sharpness stages 3 and 7 and vote stage 9 of the speed grade still
fall behind release 1.3's layout after the far spare of the metal fix trial, and their
logic keeps 0.3 to 0.4 ns after the tree however much the repair is asked to keep. These
trials tried to move slack into those stages from the stages after them, by a later clock
at the registers that end them. None was taken, and the layout of run signoff-09 stays.

Why a later clock looked possible
---------------------------------

On run signoff-09's routed database, own timer, slow corner, the registers that end the
three stages with under 0.7 ns of setup slack launch paths with far more::

    stage          registers under 0.7 ns   slack of the paths they launch
    sharpness 3    73                       +2.87 to +5.37 ns
    sharpness 7     8                       +2.97 to +4.19 ns
    vote 9         30                       +4.79 to +5.73 ns

The worst paths of sharpness stages 4 and 8 start at other registers. At the fast corner
these registers keep 0.35 to 0.68 ns of hold slack at D and 0.12 to 0.31 ns at the scan
input. So a delay cell of 0.28 to 0.36 ns at the slow corner (0.12 to 0.16 ns fast) in
front of their clock pins would lift the three stages without a hold buffer and without
costing the next stage.

The trials
----------

Each trial chose, for every register of the sharpness and vote units below a bar of setup
slack, the shortest of ``buf_2``, ``dlygate4sd1``, ``dlygate4sd2`` and ``dlygate4sd3``
that lifted it to the bar, within the slack of the paths it launches and the hold slack
at its D and scan inputs, with one cell for the registers of a leaf that lie close
together. The ECO's first trials chained ``buf_2`` or ``buf_1`` cells instead, on the
registers of every pixel unit, and some of the next ones left out the hold limit or
held it at D alone. The first set ran in the ECO on the routed database of run signoff-09, the second in the
tree's step ahead of its repair, on run signoff-09's placed design. Each was carried
through routing, the ECO and the metal fix trial. Figures are the own timer's, which
reads about 0.1 ns under sign-off's, except where sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial
     - Worst setup / hold after the ECO (ns)
     - Sharpness 3 before, after the far spare
     - Sharpness 7
     - Vote 9
     - Outcome
   * - run signoff-09's layout, sign-off's timer
     - +0.136 / +0.061
     - +0.288, -0.423
     - +0.543, -0.149
     - +0.136, -0.141
     - three stages behind
   * - ECO, chains of ``buf_2``, bar 0.7 ns, placed by the legalizer (a chain of
       ``buf_1`` instead missed setup by 5.52 ns)
     - +0.31 / -2.85
     - +0.622, -0.468
     - +0.675, +0.009
     - +0.603, +0.133
     - hold broken, write data -0.862
   * - ECO, delay cells, bar 0.7 to 1.0 ns, placed by the legalizer (twelve trials, some
       with the line stores' registers too)
     - -0.42 or worse / -0.07 or worse
     -
     -
     -
     - setup and hold broken
   * - ECO, delay cells in room found in the rows (twelve trials, bar 0.7 to 1.1 ns,
       free gaps within 20 to 80 um, or rows pushed apart over 15 to 120 um); the one
       with bar 0.9 ns, pushed over 120 um
     - +0.14 / +0.07
     - +0.173, -0.595
     - +0.411, -0.318
     - +0.145, -0.209
     - worst registers got no cell
   * - tree, bar 1.3 ns, sign-off's timer
     - +0.307 / +0.062
     - +0.398, -0.393
     - +0.672, +0.047
     - +0.307, -0.127
     - three stages behind, SRAM capture -0.037
   * - tree, bar 1.0 and 1.6 ns
     - -0.10, -0.20 / +0.06
     - -0.096 and -0.203 before
     -
     -
     - setup missed after the ECO
   * - tree, bar 2.0 ns
     - +0.21 / +0.07
     - +0.211, -0.927
     - +0.270, -0.319
     - +0.209, -0.512
     - SRAM capture -0.373
   * - tree, bar 1.6 and 2.0 ns, scan input hold left to the repair
     - -0.31, -0.61 / +0.06
     - -0.313 and -0.094 before
     -
     -
     - setup missed after the ECO
   * - tree, 53 registers of ``u_transfer``, ``u_vote``, ``u_desat`` and ``u_cfg_sync``
       with over 2 ns of setup slack moved out of the band first (3,366 um2),
       without and with delay cells at bar 1.3 ns
     - -0.03, +0.20 / +0.09
     - -0.032, -0.541 and +0.198, -0.635
     - +0.237, -0.683 and +0.421, -0.389
     - +0.084, -0.333 and +0.226, -0.392
     - write data -0.886 and -0.651

Cause
-----

The pixel band has no room round the sharpness lanes once the tree's repair is done.
Round the worst register of sharpness stage 3 (x 1254 um, y 595 um), each of the 22 rows
within 40 um had 0 to 2.4 um free over 240 um of its length, where a delay cell needs 2.4
to 4.3 um. Placed by the legalizer, the cells landed up to 690 um from their registers,
and the hold repair that followed put some of its buffers far off too, on shared data
nets (one on a path of sharpness stage 3 drove 0.2 pF of wire). With room
opened by pushing the cells of a row apart, only registers away from the worst ones got a
cell. Ahead of the tree's repair there was room, but the repair and routing then moved
the three stages by as much as the delay gave, in either direction.

The trials also show that the far spare's cost on these stages changes with the path that
is worst and with the spare that the trial finds for it: over these layouts 0.71 to
1.20 ns on sharpness stage 3 and 0.27 to 0.72 ns on vote stage 9. To pass the floor
whichever path is worst, sharpness stage 3 would need about 1.0 ns of routed slack and
vote stage 9 about 0.7 ns, against +0.288 and +0.136 ns now.

Not done: moving more of the band's logic out, or making the band's placement region
hold less, to give its rows room. Either changes the placement of every band stage, and
the 53 registers moved in the last trials freed 1% of the band without lifting the
stages. The trial scripts were copies of the flow's ECO and tree steps and are not kept
in the tree, since no layout of them was taken.
