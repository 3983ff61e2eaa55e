Integration notes
=================

These notes are for the team that places ``cac`` in the camera-control SoC. The block is
one flat hard macro with eight SRAMs inside, and it comes in five revisions built from
one repository. Release 1.0 holds ``base``, and ``final``, which adds fringe
desaturation. Release 1.1 adds a test revision of each, ``base_mbist`` and
``final_mbist``, which add a self-test of the eight SRAMs (section Memory test).
Release 1.2 adds ``final_mbist_141``, ``final_mbist`` at a pixel clock of 141.0 MHz
(section Speed grade 141 MHz). All five have the same outline of 1913.28 by 1205.82 um, the same pins at the same places
and the same SRAM placement, so the chip's floorplan holds any one of them. Only the
standard cells inside differ. Ports and registers are given in the interface document
(Adelboden-CAC interface).

Delay matching
--------------

The corrected pixel (y, x) leaves ``LATENCY`` = 19 cycles after the last pixel of its
window, input pixel (y + 2, x + 1), since ``WINDOW_WIDTH`` is 3. The count is the same
in every revision, because the desaturation of the final revision uses the stages that
the base only carries the pixel through, and a test revision behaves as its released
revision apart from the memory test. The bypass and metadata paths of the ISP must
be delayed to this rule, not to a fixed count from the same input pixel:

* Inside a line, output column x follows input column x + 1 by 19 cycles, so a path that
  carries per-pixel metadata must be delayed by 19 cycles and 1 column.
* The last output pixel of a line follows the input's ``pix_in_eol`` pixel by 20 cycles.
  No output pixel of rows 0 to ``FRAME_HEIGHT`` - 3 leaves later than 20 cycles after
  the last real input pixel of its window.
* The last two output rows come from the two virtual lines that the block generates
  after the frame's last line (specification, section Frame timing). Their timing
  follows the measured line period.
* Output row 0 needs input row 2, so the output frame starts two lines after the input
  frame.

Blanking
--------

The source must leave at least 8 idle cycles between lines. The next start of frame may
come two line periods plus 21 cycles after the last line's last pixel at the earliest
(specification, section Blanking and frame order). At 1920 by 1080 and 50 frames per
second with a 117.5 MHz clock, a frame has 2,350,000 cycles, so 1,085 line periods of
2,165 cycles leave 245 idle cycles per line and five lines of vertical blanking.

Registers
---------

The register map is the same in every revision except for two registers that only the
final revision and its test revision have, and the three memory test registers of the
test revisions. Software tells the revisions apart by the revision field of ``ID``.
Fields, access and the commit rules are given in the interface document (Adelboden-CAC
interface, section Registers).

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Address
     - Register
     - ``base``, ``base_mbist``
     - ``final``, ``final_mbist``
   * - 0x00
     - ``ID``
     - reads 0x43414313, and 0x43414333 in ``base_mbist``
     - reads 0x43414323, and 0x43414343 in ``final_mbist``
   * - 0x04 to 0x28
     - ``CONTROL`` to ``BRIGHTNESS_FLOOR``
     - as the interface gives them
     - the same
   * - 0x2C
     - ``DESAT_THRESHOLD``
     - reserved
     - ``CONFIDENCE`` in [11:0] (reset 0) and ``ACTIVITY`` in [31:16] (reset 512)
   * - 0x30
     - ``DESAT_GAIN``
     - reserved
     - [7:0] (reset 128)
   * - 0x34 to 0x3C
     - ``MBIST_CONTROL`` to ``MBIST_FAIL``
     - reserved, memory test in ``base_mbist``
     - reserved, memory test in ``final_mbist``
   * - any other
     -
     - reserved
     - reserved

A reserved address reads 0, ignores writes, and acknowledges both. Software written for
the final revision therefore runs on the base without a hang, and its writes to 0x2C
and 0x30 have no effect there. In the final revision both registers belong to the
setting set and take effect through a commit like every other setting. With
``CONFIDENCE`` at its reset value of 0 the final revision gives exactly the base's
output. In the same way a test program that runs on ``base`` or ``final`` reads
``MBIST_STATUS`` as 0, with ``BUSY`` and ``DONE`` both 0, which it takes for a fail and
never for a pass.

Clocks and resets
-----------------

``clk_pix`` runs at 117.5 MHz and ``clk_reg`` at 50 MHz. They are asynchronous and may
come from unrelated sources. The block has no path between them other than its own
synchronized handshakes, so the chip needs no relation between the two. The timing
views carry the insertion delay of the block's clock trees, and the chip's trees must
allow for it.

Each reset is asserted asynchronously, clears its own domain only, and is released
through a synchronizer inside the block, so the chip need not synchronize it. The
minimum length is given in cycles of both clocks in the interface document
(Adelboden-CAC interface, section Resets). At 117.5 MHz and 50 MHz it comes to 204 ns,
and both clocks must run throughout.

The block was closed with these budgets outside its ports. Each counts from the mean
arrival of the port's clock at the block's registers, and the block asks no hold margin
of the outside.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Clock
     - Outside the block, each way
   * - ``pix_in_*``, ``pix_out_*``
     - ``clk_pix``
     - 3.4 ns of 8.51 ns
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns of 20 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - a quarter of the period, 10 ns in ``shift``

Pins
----

The pins are the same in all five revisions, which the hand-off flow checks by comparing
each revision's abstract with the base's. Each signal pin is 0.2 um wide and 0.72 um
deep at the die's edge, on Metal2 on the north and south edges and on Metal3 on the east
and west edges. The abstract gives every pin's exact place.

.. Pin table generated by scripts/handoff_pins.py from cac.lef.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 10 44

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Pin centres (um)
   * - ``pix_in_data``
     - in
     - 30
     - west
     - Metal3
     - y = 522.06 to 619.50
   * - ``pix_in_eol``
     - in
     - 1
     - west
     - Metal3
     - y = 535.50
   * - ``pix_in_sof``
     - in
     - 1
     - west
     - Metal3
     - y = 536.34
   * - ``pix_in_valid``
     - in
     - 1
     - west
     - Metal3
     - y = 537.18
   * - ``reg_wdata``
     - in
     - 32
     - north
     - Metal2
     - x = 1770.72 to 1850.40
   * - ``reg_write``
     - in
     - 1
     - north
     - Metal2
     - x = 1821.60
   * - ``reg_rdata``
     - out
     - 32
     - north
     - Metal2
     - x = 1838.88 to 1879.20
   * - ``reg_addr``
     - in
     - 8
     - north
     - Metal2
     - x = 1847.52 to 1883.04
   * - ``reg_req``
     - in
     - 1
     - north
     - Metal2
     - x = 1854.24
   * - ``reg_ack``
     - out
     - 1
     - north
     - Metal2
     - x = 1882.08
   * - ``pix_out_eol``
     - out
     - 1
     - east
     - Metal3
     - y = 522.06
   * - ``pix_out_sof``
     - out
     - 1
     - east
     - Metal3
     - y = 522.90
   * - ``pix_out_valid``
     - out
     - 1
     - east
     - Metal3
     - y = 653.94
   * - ``pix_out_data``
     - out
     - 30
     - east
     - Metal3
     - y = 654.78 to 679.14
   * - ``scan_out``
     - out
     - 8
     - south
     - Metal2
     - x = 900.96 to 907.68
   * - ``scan_in``
     - in
     - 8
     - south
     - Metal2
     - x = 924.00 to 941.28
   * - ``clk_pix``
     - in
     - 1
     - south
     - Metal2
     - x = 930.72
   * - ``scan_en``
     - in
     - 1
     - south
     - Metal2
     - x = 956.64
   * - ``rst_pix_n``
     - in
     - 1
     - south
     - Metal2
     - x = 957.60
   * - ``test_mode``
     - in
     - 1
     - south
     - Metal2
     - x = 958.56
   * - ``rst_reg_n``
     - in
     - 1
     - south
     - Metal2
     - x = 959.52
   * - ``clk_reg``
     - in
     - 1
     - south
     - Metal2
     - x = 960.48

Power
-----

The block's grid uses Metal1 rails, Metal5 and TopMetal1. TopMetal2 belongs to the chip
and the block draws nothing on it. The TopMetal1 straps run north to south, 1.64 um
wide at a pitch of 30.24 um, alternating VDD and VSS, and they are the block's VDD and
VSS pins in the abstract. We assume that the chip's TopMetal2 straps run east to west
across the block, one VDD and one VSS strap in every 150 um, the first VDD strap 75 um
above the die's south edge and each VSS strap 75 um above a VDD strap, and that they
feed our straps through vias where they cross. The static IR drop is checked with those
crossings as the only sources (``signoff/power_sources.toml``, written by
``scripts/power_sources.py``), so the 3% budget holds only if the chip's straps lie at
least that densely. The budget is the block's alone. The chip's own drop down to its
TopMetal2 comes on top of it.

Fill
----

The block carries its own fill on Metal1 to Metal5 everywhere except over the SRAMs,
whose layout is the kit's, and in a band of 2 um along the die's edge. The parasitics of
the hand-off include this fill.

The kit's density deck has two kinds of rule. Window rules bound each layer's density
in every 800 by 800 um window, stepped by 400 um, and global rules bound it over the
whole chip. The global rules belong to the chip. TopMetal2 is the chip's layer and is
empty in the block, and every other layer's global figure is the chip's average, of
which this block is one part. The block's sign-off therefore runs the kit's main and
extra rule decks but not the density deck. The deck was last run on the two revisions of
release 1.0 in run release-1.0-rc1 (commit 7312729), on the release's layouts, and has
not been run on the test revisions or on any layout after release 1.3. Every window rule
passed there, and the global figures were as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16

   * - Layer
     - Global rule
     - Base
     - Final
   * - Activ
     - 35% to 55%
     - 33.08%
     - 33.26%
   * - GatPoly
     - at least 15%
     - 18.88%
     - 18.64%
   * - Metal1
     - 35% to 60%
     - 35.77%
     - 36.13%
   * - Metal2
     - 35% to 60%
     - 28.02%
     - 28.10%
   * - Metal3
     - 35% to 60%
     - 33.55%
     - 33.72%
   * - Metal4
     - 35% to 60%
     - 35.94%
     - 35.88%
   * - Metal5
     - 35% to 60%
     - 30.30%
     - 29.72%
   * - TopMetal1
     - 25% to 70%
     - 10.52%
     - 10.52%
   * - TopMetal2
     - 25% to 70%
     - 0.00%
     - 0.00%

The SRAMs cover 52% of the die, which is why Metal2, Metal3, Metal5 and Activ stay
under the chip's minimum inside the block. The chip's fill may go in these places:

* TopMetal2 anywhere over the block.
* TopMetal1 in the gaps of 13.48 um between neighbouring straps of ours (section
  Power), with the kit's spacing to each strap. The straps are the block's VDD and VSS
  pins.
* Metal5 over the SRAMs between our straps, where the chip's rules allow fill over the
  SRAMs. The SRAMs' abstract obstructs Metal1 to Metal4 only.
* Activ and GatPoly only where no cell stands: the band of about 10 um between the
  core's edge and the die's edge, and the halo of 10 um around each SRAM, where the
  rows are cut.

Nothing else may be added inside the outline. Every site of every row holds a cell
(filler cells included), Metal1 to Metal4 over the SRAMs are the kit's, and the rest of
Metal1 to Metal5 is already filled by the block.

To measure the density again, run the kit's density deck on the hand-off GDS, or on the
chip's GDS once it holds the block, with KLayout in batch mode::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
        -rd input=build/handoff/cac/cac.gds -rd topcell=cac -rd report=density.lyrdb

The log prints each layer's global density, and the report holds every rule that
failed. On the block it took under six minutes.

Views
-----

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/cac/`` for the base, ``build/handoff/cac_final/`` for the final
revision, ``build/handoff/cac_mbist/`` and ``build/handoff/cac_final_mbist/`` for
the test revisions, and ``build/handoff/cac_final_mbist_141/`` for the speed grade, and
reads them back. The cell is called ``cac`` in all five, and
every file keeps its name, so the chip takes one folder and never mixes two. The
``MANIFEST`` of each folder names the layout files that each view was written from.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``cac.gds``
     - the layout, with its own fill on Metal1 to Metal5
   * - ``cac.lef``
     - the abstract, with the signal pins, VDD and VSS as TopMetal1 pins, and
       obstructions on Metal1 to Metal5
   * - ``cac.v``
     - the netlist, antenna diodes included
   * - ``cac_<corner>.lib``
     - timing model of the mode ``func``
   * - ``cac_shift_<corner>.lib``
     - timing model of the mode ``shift``
   * - ``cac_<corner>.spef``
     - parasitics of the routed block
   * - ``cac_func.sdc``, ``cac_shift.sdc``
     - the block's sign-off constraints of each mode, in one file each

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The kit
has no SRAM view at -40 C, so the fast views use the SRAM's view at -55 C, as our own
sign-off does.

The abstract keeps the layout's own shapes within 2 um of the die's edge, so that the
chip's router can reach the pins, and closes Metal1 to Metal5 over the rest of the
block. No chip wire may cross the block on those layers. TopMetal1 carries only the
grid's straps, which are the VDD and VSS pins.

The netlist holds every cell that has a signal pin, including the antenna diodes
(``sg13g2_antennanp``), of which run signoff-09 placed 1,067 in the base. Only the fill
cells ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` are left out, since they have supply
pins alone. The layout has no tap cells. The parasitics
name exactly the instances of the netlist, so an integrator reads ``cac.v``, links it
and reads each corner's SPEF onto the instance of ``cac`` with no warning. The hand-off
check fails on any instance that is missing on either side, and on any driver without
parasitics unless it drives no load, as the SRAMs' read data bits 60 to 63 do in the
released revisions. The test revisions read those bits too.

Each timing view was written in a session of its own, from the sign-off SDC of its
mode without the input drivers, because the model would otherwise count the driver of
the clock port into every arc. The chip times its own drivers. The model leaves out
exceptions that name ``-through`` or ``-to`` points. At the ports this touches only
``scan_out``, which has clock-to-output arcs in the ``func`` views although the block's
own constraints cut those paths. The chip should ignore ``scan_out`` in functional
timing.

Scan test
---------

Every flip-flop is a scan flip-flop on one of eight chains. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` and never changes clock. The lengths come from each
revision's stitching report in run signoff-09. The final revision is stitched anew by
the same flow, so its chains are longer by the flip-flops that it adds. The test
revisions are stitched in the same way, and their chains also hold the flip-flops of the
memory test, so their lengths are those of each test revision's own stitching report.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Chain
     - Clock
     - Flip-flops, base
     - Flip-flops, final
   * - 0
     - ``clk_pix``
     - 648
     - 677
   * - 1
     - ``clk_pix``
     - 648
     - 677
   * - 2
     - ``clk_pix``
     - 648
     - 677
   * - 3
     - ``clk_pix``
     - 649
     - 678
   * - 4
     - ``clk_pix``
     - 648
     - 677
   * - 5
     - ``clk_pix``
     - 648
     - 677
   * - 6
     - ``clk_pix``
     - 649
     - 678
   * - 7
     - ``clk_reg``
     - 281
     - 363

In functional operation the chip must hold ``test_mode`` and ``scan_en`` at 0. Both are
static there, and the block's sign-off holds them by case analysis. ``scan_in`` then
reaches no register and may take any value, but it must be driven. ``scan_out`` shows
each chain's last flip-flop and toggles with the function, so the chip ignores it.

To shift, the chip sets ``test_mode`` = 1 and ``scan_en`` = 1 and drives both clock
ports at 25 MHz at most. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses
the reset synchronizers, so ``rst_pix_n`` and ``rst_reg_n`` reach the flip-flops' clear
pins directly and must stay high while the chains shift. ``scan_in`` and ``scan_out``
are timed in this mode with the budgets above, 10 ns outside the block each way. The
``cac_shift_<corner>.lib`` views give their setup, hold and clock-to-output arcs.

Sign-off holds ``test_mode`` and ``scan_en`` constant in each mode, so no check covers
their switching. The chip should switch them with both clocks stopped, or a full shift
period of 40 ns ahead of the next clock edge. A capture cycle (``test_mode`` = 1 and
``scan_en`` = 0) is timed by neither mode. Its data paths are those of ``func``, which
are closed at the functional periods, so a capture at the shift rate has ample setup
margin.

Memory test
~~~~~~~~~~~

The test revisions ``base_mbist`` and ``final_mbist`` test their own eight SRAMs at the
pixel clock. Software starts the test and reads its result through the register port, so
the chip's production test reaches the arrays through register accesses alone, and the
same test can run in the field between video sessions. Each test revision is its
released revision with the memory test added, and ``ID`` tells them apart by its
revision field, 3 in ``base_mbist`` and 4 in ``final_mbist`` (section Registers). The
test drives the macros through their functional port. Their own test inputs
(``A_BIST_EN`` and the other ``A_BIST_*`` pins) stay tied to 0 inside the block in every
revision, and no port is added.

The test runs in functional operation, with ``test_mode`` and ``scan_en`` at 0, both
clocks running and both resets released. A chip test program uses this sequence, whose
fields and corner cases are given in the interface document (Adelboden-CAC interface,
section Memory test):

#. Read ``STATUS`` until ``COMMIT_PENDING`` is 0, then write 1 to ``COMMIT_REFUSED``
   to clear it. If ``COMMIT_PENDING`` still reads 1 after 100 us, a set waits for a
   start of frame that does not come: write 1 to ``MBIST_CONTROL``, which drops that set
   if it has ``ENABLE`` = 1 and otherwise runs a test, read ``MBIST_STATUS`` until
   ``BUSY`` is 0, and repeat this step.
#. Write 0x100 to ``CONTROL``, which commits a set with ``ENABLE`` = 0, and read
   ``STATUS``. If ``COMMIT_REFUSED`` reads 1, start again from step 1.
#. Read ``MBIST_STATUS`` until ``BUSY`` is 0, keep ``RUNS``, then write 1 to
   ``MBIST_CONTROL``.
#. Read ``MBIST_STATUS`` until ``BUSY`` is 0.
#. Read ``MBIST_STATUS`` and ``MBIST_FAIL`` and judge them by the table below.

After reset the test can start once ``BUSY`` reads 0, within 40 ``clk_reg`` cycles of
the release, with or without the commit. The video stream need not stop first, because
an honoured start abandons the frame in progress.
While the test runs the block ignores its pixel input and holds ``pix_out_valid`` low,
and the first frame after the test gives the same output as the first frame after a
reset with the same set.

The test takes 20,487 ``clk_pix`` cycles, which is 174.3 us at 117.5 MHz, and the two
crossings of the start and the result add under 1 us. It runs at the rate of
``clk_pix``, so it tests the arrays and their paths at speed only when the chip drives
``clk_pix`` at 117.5 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Result
     - ``MBIST_STATUS``
     - ``MBIST_FAIL``
   * - pass
     - ``DONE`` = 1, ``REFUSED`` = 0, ``FAIL`` = 0, and ``RUNS`` one more than in step
       3, so it reads 0x0002 with ``RUNS`` in [23:16]
     - 0
   * - fail
     - ``DONE`` = 1, and bit 8 + m of ``FAIL`` set for every macro m that failed a
       compare
     - ``ADDRESS`` and ``MACRO`` of the first failing compare
   * - refused
     - ``REFUSED`` = 1, ``DONE`` = 0 and ``RUNS`` unchanged, because a set with
       ``ENABLE`` = 1 was active or waiting
     - 0

Any other reading counts as a fail, for example a ``RUNS`` that has not grown by one
because a reset came between the start and the read. Note that ``rst_pix_n`` during the
start's handshake can also start a test that software expected to be refused: the pixel
domain holds no set after the reset, so the start is honoured even where ``ENABLE`` = 1
was active before (interface document, section Memory test). The specification (section Memory
test) gives the SRAM instance of each macro number m.

Each macro is tested with March C- over all 512 addresses, not only the 480 that video
uses, once with a solid background and once with an alternating one, four macros at a
time. This finds every stuck-at and transition fault, the address decoder faults of a
single-port memory, and the unlinked inversion, idempotent and state coupling faults
between two cells. The alternating background gives neighbouring bits of a word opposite
values, so a state coupling between neighbouring bits of one word shows too. The kit does not
publish how the macro scrambles its bits and rows, so this background is a logical
checkerboard and not a proven physical one. Because the test runs through the functional
port, it also covers the address, write-data and enable registers in front of each
macro, the hold cells behind them, the routes to the macro pins and the SRAM clock.

The test does not cover:

* A state coupling between two bits of one word at an even distance (bit 0 and bit 2,
  for example), and an inversion or idempotent coupling inside one word unless it acts
  after the victim's own write.
* Data retention, read disturb and deceptive reads.
* Linked coupling faults, and pattern-sensitive faults of neighbourhoods larger than
  two cells.
* Faults that show only at another supply or temperature than the test's.
* Delay faults in the macro's address path slower than one ``clk_pix`` period, beyond
  what back-to-back operations reach.
* The macros' own test port, bit mask and ``A_DLY`` input, which are tied off.
* The line buffer's logic outside the registers in front of the macros, which is left
  to the scan patterns as in release 1.0.

During the test four macros are accessed in every cycle, against 2.5 accesses per cycle
in video, while the datapath stands still, gated as in blanking. We measure the test's
power and static IR drop on the routed test revisions from the activity of the bench's
memory test run, and the drop must stay within the budget of section Power like the
functional figures. The test's figures are recorded in the run record of the release run
of release 1.1 and in the README (section Status). Sign-off's power analysis undercounts
each SRAM access (section Speed grade 141 MHz, Power). By the bench's access counts and
the Liberty's energies the eight SRAMs take about 35.0 mW during the test and 20.6 mW in
video at 117.5 MHz, against sign-off's 17.2 mW and 6.4 mW, and the block's budget should
use the larger figures.

In ``shift`` the test revisions select no macro, whatever the chains hold, because
every macro's enable is held low while ``scan_en`` is 1.

The views of the test revisions are in ``build/handoff/cac_mbist/`` and
``build/handoff/cac_final_mbist/``, with the same files as those of the released
revisions (section Views).

``base`` and ``final`` stay as they were released in 1.0, and production test does not
reach their SRAMs. The address, write-data and capture registers at each SRAM are on the
chains, but no pattern is provided that writes and reads the arrays through them, and no
check of ours shows that such a pattern would work. A chip that takes a released
revision must cover the eight arrays by other means or accept them untested.

Speed grade 141 MHz
-------------------

``final_mbist_141`` is ``final_mbist`` closed for a pixel clock of 141.0 MHz, for a
scope model at 1920 x 1080 and 60 frames per second. It is a drop-in for
``final_mbist``: the same outline, pins, SRAM placement, registers and memory test, and
``ID`` reads revision 5 (0x43414353). Everything in these notes holds for it, with the
differences below.

Clock, budgets and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_pix`` may run at up to 141.0 MHz, 7.09 ns at the slow corner with 5% OCV.
``clk_reg`` stays at 50 MHz and scan shift at 25 MHz. The port budgets stay in
nanoseconds, because the demosaic and colour correction stages and the register hub
keep their own delays at the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Clock
     - Outside the block, each way
   * - ``pix_in_*``, ``pix_out_*``
     - ``clk_pix``
     - 3.4 ns of 7.09 ns
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns of 20 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - a quarter of the period, 10 ns in ``shift``, 1.77 ns under ``clk_pix`` in ``func``

The latency is 19 cycles as in every revision, so the ISP's delay matching needs no
change. In time it is 134.8 ns at 141 MHz against 161.7 ns at 117.5 MHz. The blanking
rules stay in cycles, and 60 frames per second at 141.0 MHz leave the same 2,350,000
cycles a frame as 50 at 117.5 MHz. The minimum reset length stays 24 ``clk_pix`` and 10
``clk_reg`` cycles, which is 200 ns at these clocks, so a reset counter on ``clk_pix``
needs 29 cycles. The memory test takes 145.3 us, and a test program waits up to 146.3 us
for ``BUSY`` to fall. It tests the arrays at speed only when the chip drives ``clk_pix``
at 141.0 MHz.

The grade's registers see ``clk_pix`` 1.65 to 1.93 ns after the port at the slow corner,
against 1.51 to 1.79 ns in ``final_mbist`` (clock branch reports after the ECO, run
signoff-09), so its outputs do not change at the same time after the clock edge. The
chip must time the grade with its own views, not with ``final_mbist``'s.

SRAM timing
~~~~~~~~~~~

At 7.09 ns the SRAM's read into its capture register meets setup only because each
macro is clocked ahead of its capture registers (specification, section Speed grade
141 MHz). The kit gives no minimum cycle time for the macro beyond the arcs of its
Liberty views, so the grade's SRAM timing rests on those arcs alone. In the grade's
layout every macro's clock leads its capture registers by 0.97 to 1.03 ns, 0.32 to
0.47 ns more than the least that its reads need at its own clock slew and output load
(run signoff-09), and the flow fails a layout whose lead falls under that minimum. The
chip's clock does not reach these paths, which lie wholly inside the block.

Power
~~~~~

Sign-off's power analysis gives 56.9 mW on the workload and 44.2 mW on the memory test
at the typical corner (run signoff-09). It undercounts the SRAMs, because it weights
each access energy of a macro's clock pin by the product of the enables' static
probabilities as if they were independent, while the macro's enable is high exactly when
a read or write is. From the bench's access counts and the Liberty's 68.9 pJ a read and
80.0 pJ a write, the eight SRAMs take 24.75 mW on the workload (2.47 accesses a cycle)
and 42.0 mW during the memory test (4 a cycle), against 7.7 mW and 20.7 mW in sign-off's
figures. Budget with the count figures: about 74 mW for the block on the workload and
about 65 mW during the memory test, at the typical corner. The static IR drop (section
Power), 0.08% and 0.13% of VDD in the two runs, comes out within 0.01 mV the same with
the counted SRAM current, and with all eight macros as busy as the memory test's four,
because the worst drop lies at standard cells away from the macros (run signoff-09, as
in run record signoff-04 for release 1.2).

The views of the grade are in ``build/handoff/cac_final_mbist_141/``, with the same
files as those of the other revisions (section Views).

Speed grade for tapeout
-----------------------

Release 1.3 rebuilds ``final_mbist_141`` for the chip's tapeout, with spare cells for a
fix in metal only and a revision field that such a fix can set (specification, section
Speed grade for tapeout). Ports, registers, clocks, budgets, latency, outline, pins and
SRAM places are those of release 1.2, so it drops into the same slot. Release 1.2's
layout of the grade rebuilds from its commit, 347dfb1.

Revision field
~~~~~~~~~~~~~~

``ID`` [7:4] comes from four revision bit cells, ``u_regs.u_revision_bit_4`` to
``u_regs.u_revision_bit_7``. Each holds a tie-high cell (``u_high``, output ``L_HI``) and
a tie-low cell (``u_low``, output ``L_LO``) side by side, with exactly one of the two
outputs wired to the register read multiplexer. The field reads 5, so bits 4 and 6 take
``u_high`` and bits 5 and 7 take ``u_low``. A metal change sets bit k to the other value
by moving the read multiplexer's input from one cell's output to its neighbour's, one
connection per bit. Revision 6, for example, moves bits 4 and 5.

Spare cells
~~~~~~~~~~~

The layout holds 47 spare clusters, 986 cells named ``spare_<cluster>_<kind>_<n>``,
placed and fixed before global placement. Every logic cell lies within 120 um of a
cluster's centre, measured in a straight line. A full cluster has 4 ``sg13g2_inv_1``,
2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_xor2_1``, two ``sg13g2_buf_4`` (one
of them for a clock leaf), 2 ``sg13g2_sdfrbpq_1`` and the tie cells that hold their
inputs. The 12 clusters in the pixel band have no flip-flops. Every input is tied: logic
inputs, D, SCD, SCE and CLK low, ``RESET_B`` high, with at most eight inputs on a tie
cell. Outputs are open. The spare map (``spare_map.rst`` beside the routed DEF, written
by ``make spare-map``) lists every cluster with its centre and every cell with its
master and place, and ``spares.png`` shows where they stand:

.. image:: images/grade_spares.png
   :width: 600
   :alt: the grade's spare clusters, one row along each area: the west corridor, the
         column gap, both channels, the pixel band and the east strip


A fix wires a spare gate in by cutting the net in front of the pin to be changed,
connecting the gate's inputs to the old net (or to the other signals of the new
function) and its output to the pin, and by moving the gate's unused inputs from the tie
net only where the function needs it. No cell moves or changes size, so the fix spends
the routed slack of the path that it joins (table below).

A spare flip-flop takes four connections besides its data:

- Clock. ``CLK`` joins a leaf net of the tree under the clock gate of the stage that it
  serves, never the SRAM clock branch, and a flip-flop of the register domain joins the
  ``clk_reg`` tree. A leaf drives at most eight sinks. Where the nearest leaf is full,
  the cluster's clock buffer is driven from a tree node with a free load and takes the
  spare flip-flop and one sink moved off the full leaf.
- Scan. The flip-flop goes into the chain of its clock beside a neighbour: ``SCD`` from
  the neighbour's ``Q`` and the old successor's ``SCD`` from the spare's ``Q``, so the
  chain grows by one and the test program's chain length with it. ``SCE`` needs a load on
  the scan enable tree, whose leaves also drive at most eight, so it takes the
  cluster's ``sg13g2_buf_4`` in the same way as the clock. Hold on the new chain link is
  about 0.19 ns at the fast corner less the spare's extra clock delay. The cluster's
  inverter pairs are the only delay a metal fix has for it.
- Reset. ``RESET_B`` stays high unless the function needs a reset value, since the reset
  release nets are built for recovery and kept out of the ECO's repair. A used flop
  without reset must not make any output unknown after reset.
- Placement. The pixel band's clusters have no flip-flops, so a fix in the band takes
  one from the corridor, gap or channel clusters beside it.

What a fix can take
~~~~~~~~~~~~~~~~~~~

A metal fix spends the routed slack of the path that it joins. The table gives, for
each stage, the worst path's setup slack at the slow corner and what one spare gate at
the farthest allowed distance cost on it in the metal fix trial of run signoff-09 (a
spare NAND2 wired into the net before the path's last register, on a copy of the routed
layout, as in run record eco-01).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Slack (ns)
     - Cost of a far spare (ns)
     - Slack after (ns)
   * - window, stage 2
     - +0.550
     - 0.284
     - +0.266
   * - sharpness, stages 3 to 8
     - +0.288 to +1.386
     - 0.095 to 0.745
     - -0.423 (stage 3), -0.149 (stage 7), +0.318 to +1.041 (the others)
   * - vote, stages 9 and 10
     - +0.136, +4.250
     - 0.277, 0.966
     - -0.141, +3.284
   * - transfer, stages 11 to 14
     - +1.117 to +2.374
     - 0.191 to 0.426
     - +0.926 to +1.948
   * - desaturation, stages 15 to 17
     - +0.793 to +2.511
     - 0.438 to 0.625
     - +0.319 to +1.886
   * - SRAM capture
     - +0.322
     - 0.187
     - +0.135
   * - line-store write data
     - +0.417
     - 0.519
     - -0.102
   * - frame control, stage 1 and ungated
     - +2.387, +0.857
     - 0.220, 0.240
     - +2.167, +0.617

A fix in sharpness stage 3 or 7, vote stage 9 or the line-store write data misses setup
with the farthest spare. There it must use a spare near the path's source or shorten
the path as it changes it, and it must be timed before it is taken. Window stage 2,
sharpness stage 8 and the SRAM capture keep less than the 0.7 ns that a far spare can
cost, so a fix there must be timed too. The cost depends on the path and the spare: over
the trial layouts of run records eco-02 and eco-03 it ranged from 0.66 to 1.37 ns on
sharpness stage 3 and from 0.26 to 0.72 ns on vote stage 9, and over those of eco-03
from 0.19 to 0.54 ns on the SRAM capture. A fix on the SRAM read path also
eats into the SRAM lead's margin.
