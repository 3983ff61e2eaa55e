Adelboden-CAC interface
=======================

This page gives what the block shows at its ports and registers. The arithmetic and the
frame timing behind it are in the specification (the plan, sections Function and Frame
timing). Everything here holds for every revision unless a row says otherwise. The test
revisions ``base_mbist`` and ``final_mbist`` behave exactly as ``base`` and ``final``,
apart from the memory test (section Memory test below). The 141 MHz speed grade
``final_mbist_141`` behaves exactly as ``final_mbist`` at a pixel clock of up to
141.0 MHz, apart from its ID value, whose revision field is set in metal.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``pix_in_valid``
     - in
     - 1
     - west
     - clk_pix
     - qualifies the other ``pix_in_*`` inputs in this cycle
   * - ``pix_in_sof``
     - in
     - 1
     - west
     - clk_pix
     - first pixel of a frame (row 0, column 0)
   * - ``pix_in_eol``
     - in
     - 1
     - west
     - clk_pix
     - last pixel of a line
   * - ``pix_in_data``
     - in
     - 30
     - west
     - clk_pix
     - R in [29:20], G in [19:10], B in [9:0], unsigned
   * - ``pix_out_valid``
     - out
     - 1
     - east
     - clk_pix
     - qualifies ``pix_out_sof``, ``pix_out_eol`` and ``pix_out_data``
   * - ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1 each
     - east
     - clk_pix
     - as the inputs, for the corrected frame; low whenever ``pix_out_valid`` is low
   * - ``pix_out_data``
     - out
     - 30
     - east
     - clk_pix
     - corrected pixel, same packing as the input; holds its last value while not valid
   * - ``reg_req``
     - in
     - 1
     - north
     - clk_reg
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - north
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - north
     - clk_reg
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - north
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - clk_reg
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``clk_pix``, ``clk_reg``
     - in
     - 1 each
     - south
     -
     - pixel clock (117.5 MHz, 141.0 MHz in ``final_mbist_141``) and register clock
       (50 MHz), asynchronous
   * - ``rst_pix_n``, ``rst_reg_n``
     - in
     - 1 each
     - south
     -
     - asynchronous resets, active low, one per clock domain
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - 1 while scan chains shift: opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     -
     - scan chains 0 to 6 on clk_pix, chain 7 on clk_reg

Every input is sampled by a register at the port and every output comes from a
register, so no path runs from an input to an output. ``test_mode`` and ``scan_en`` are
0 in functional operation.

Pixel stream
------------

A pixel is transferred in every ``clk_pix`` cycle in which ``pix_in_valid`` is high.
There is no backpressure. ``pix_in_sof`` and ``pix_in_eol`` are read only with
``pix_in_valid``. ``pix_in_valid`` may drop anywhere inside a line, for any number of
cycles. A frame is accepted when it has the width and height of the active setting set
(``LINE_WIDTH`` pixels a line, ``FRAME_HEIGHT`` lines), at least 8 idle cycles between a
line's last pixel and the next line's first pixel, and the vertical blanking given in
the specification (section Frame timing). What the block does with a stream that breaks
these rules is given under Errors below.

The corrected frame has the same size. Its pixel at row y, column x leaves ``LATENCY``
= 19 cycles after the input pixel at row y + 2, column x + 1 (``WINDOW_WIDTH`` is 3),
which is the last pixel of its window. Precisely, if that input pixel is sampled at
clock edge n, the output register loads the result at edge n + 18 and the next stage
samples it at edge n + 19. Where the window's last pixel lies beyond the right or the
bottom edge, the block generates it itself, and the count starts from that generated
pixel. The specification (section Frame timing) gives the cycle of every generated
pixel. ``pix_out_sof`` marks output row 0, column 0, and ``pix_out_eol`` marks the last
column of every output row.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Fields not listed
read 0 and ignore writes. Addresses not listed are reserved: a read returns 0, a write
is ignored, and both are acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 8 10 44

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0x43414313 (base), 0x43414323 (final), 0x43414333 (base_mbist), 0x43414343
       (final_mbist), 0x43414353 (final_mbist_141)
     - 0x434143 in [31:8], revision in [7:4] (1 base, 2 final, 3 base_mbist,
       4 final_mbist, 5 final_mbist_141), ``WINDOW_WIDTH`` in [3:0]. In
       ``final_mbist_141`` the revision comes from four revision bit cells and is set
       in metal, and it reads 5 until a metal change moves it
   * - 0x04
     - ``CONTROL``
     - [0] ``ENABLE``
     - RW
     - 0
     - process frames
   * -
     -
     - [1] ``BYPASS``
     - RW
     - 0
     - pass every pixel unchanged, with the same latency
   * -
     -
     - [8] ``COMMIT``
     - W
     - 0
     - writing 1 commits the whole set, after this write's own fields; reads 0
   * - 0x08
     - ``STATUS``
     - [7:0] ``FRAME_COUNT``
     - RO
     - 0
     - frames started by the pixel domain, modulo 256
   * -
     -
     - [8] ``COMMIT_PENDING``
     - RO
     - 0
     - a committed set has not yet been adopted
   * -
     -
     - [16] ``SOF_EARLY``
     - W1C
     - 0
     - a start of frame came while a frame was in progress
   * -
     -
     - [17] ``LINE_SHORT``
     - W1C
     - 0
     - a line ended before ``LINE_WIDTH`` pixels
   * -
     -
     - [18] ``LINE_LONG``
     - W1C
     - 0
     - pixel ``LINE_WIDTH`` - 1 of a line came without ``pix_in_eol``
   * -
     -
     - [19] ``HBLANK_SHORT``
     - W1C
     - 0
     - a line started fewer than 8 idle cycles after the previous line's last pixel
   * -
     -
     - [20] ``FRAME_LONG``
     - W1C
     - 0
     - a pixel without ``pix_in_sof`` came after the frame's last line
   * -
     -
     - [24] ``COMMIT_REFUSED``
     - W1C
     - 0
     - a commit was refused (pending commit, or a size out of range)
   * - 0x0C
     - ``LINE_WIDTH``
     - [10:0]
     - RW
     - 1920
     - pixels a line, 16 to 1920
   * - 0x10
     - ``FRAME_HEIGHT``
     - [10:0]
     - RW
     - 1080
     - lines a frame, 8 to 1080
   * - 0x14
     - ``GAIN_R``
     - [7:0]
     - RW
     - 64
     - gain for red, unsigned, 6 fraction bits (64 is 1.0)
   * - 0x18
     - ``GAIN_G``
     - [7:0]
     - RW
     - 64
     - gain for green
   * - 0x1C
     - ``GAIN_B``
     - [7:0]
     - RW
     - 64
     - gain for blue
   * - 0x20
     - ``VOTE_MARGIN``
     - [11:0]
     - RW
     - 32
     - lead that a new winner needs over the second score
   * - 0x24
     - ``VOTE_HYSTERESIS``
     - [11:0]
     - RW
     - 16
     - bias added to the previous choice's score
   * - 0x28
     - ``BRIGHTNESS_FLOOR``
     - [15:0]
     - RW
     - 64
     - added to the window sum before the reciprocal
   * - 0x2C
     - ``DESAT_THRESHOLD``
     - [11:0] ``CONFIDENCE``
     - RW
     - 0
     - final revision: desaturate an edge pixel whose confidence is below this value;
       0 never desaturates
   * -
     -
     - [31:16] ``ACTIVITY``
     - RW
     - 512
     - final revision: a pixel is on an edge when the largest channel activity reaches
       this value
   * - 0x30
     - ``DESAT_GAIN``
     - [7:0]
     - RW
     - 128
     - final revision: part of R - G and B - G removed, unsigned, 8 fraction bits
       (128 removes one half)
   * - 0x34
     - ``MBIST_CONTROL``
     - [0] ``START``
     - W
     - 0
     - test revisions: writing 1 starts the memory test; reads 0
   * - 0x38
     - ``MBIST_STATUS``
     - [0] ``BUSY``
     - RO
     - 0
     - test revisions: a start is crossing or the test runs
   * -
     -
     - [1] ``DONE``
     - RO
     - 0
     - test revisions: the last start was honoured and its test ran to the end
   * -
     -
     - [2] ``REFUSED``
     - RO
     - 0
     - test revisions: the last start was refused
   * -
     -
     - [15:8] ``FAIL``
     - RO
     - 0
     - test revisions: bit 8 + m is set when macro m failed a compare
   * -
     -
     - [23:16] ``RUNS``
     - RO
     - 0
     - test revisions: honoured starts since ``rst_pix_n``, modulo 256
   * - 0x3C
     - ``MBIST_FAIL``
     - [8:0] ``ADDRESS``
     - RO
     - 0
     - test revisions: address of the first failing compare
   * -
     -
     - [18:16] ``MACRO``
     - RO
     - 0
     - test revisions: macro m of the first failing compare

Every register except ``ID``, ``STATUS`` and the three memory test registers is one
field of the setting set. Writing it
changes only the register domain's copy. The pixel domain works with an active set,
which changes only through a commit.

``DESAT_THRESHOLD`` and ``DESAT_GAIN`` exist in the final revision only. The base
treats 0x2C and 0x30 as reserved addresses, so they read 0 and ignore writes there, and
``ID`` tells the two apart. In the final revision both are settings like every other:
a write changes the register domain's copy, reads return it, and a commit hands them
to the pixel domain with the rest of the set (section Commit). A commit in the middle of
a frame therefore leaves the rest of that frame on the old values, and a refused commit
leaves the register domain's copy in place for the next commit. The arithmetic is in
the specification (section Fringe desaturation). In the same way 0x34 to 0x3C are
reserved in ``base`` and ``final`` and hold the memory test registers in the test
revisions.

Register handshake
------------------

The port uses a four-phase handshake on ``clk_reg``. The requester drives ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and keeps all four steady until
``reg_ack`` is high. The block raises ``reg_ack`` once the access is done, with the read
data on ``reg_rdata``, and keeps both until it has seen ``reg_req`` low. It then drops
``reg_ack``. The requester may raise ``reg_req`` again once it sees ``reg_ack`` low.
Each request is carried out exactly once, however late either side sees the other.

Both sides register their port. The block samples ``reg_req`` at a ``clk_reg`` edge and
raises ``reg_ack`` at the next edge, and drops it at the edge after the one that samples
``reg_req`` low. Nothing in the port depends on ``clk_pix`` or on the pixel domain's
reset.

Commit
------

Software writes any number of setting registers and then writes 1 to ``COMMIT``. The
commit checks ``LINE_WIDTH`` and ``FRAME_HEIGHT`` against their ranges and copies the
whole set into a held set, which stays unchanged until the pixel domain has taken it.
``COMMIT_PENDING`` reads 1 from the cycle after the commit's write until the pixel
domain has adopted the set and the handshake between the clocks has returned to idle,
within 8 ``clk_reg`` and 6 ``clk_pix`` cycles of the adoption.

The pixel domain adopts the held set at the next start of frame that comes while no
frame is in progress, and the adopted ``ENABLE`` then decides whether that frame is
honoured. The new set applies to that whole frame. A pixel domain that holds no set
(after power-up, or after ``rst_pix_n``) adopts it as soon as it arrives, without
waiting for a start of frame. In the test revisions a start of the memory test adopts
a waiting set or drops it (section Memory test), and while a test runs no set is
adopted.

After ``rst_pix_n`` the held set is offered again through the same handshake, so
``COMMIT_PENDING`` reads 1 from at most 4 ``clk_reg`` and 6 ``clk_pix`` cycles after the
release until the pixel domain has adopted it and the handshake is idle, and a commit
meanwhile is refused.

A commit is refused, and ``COMMIT_REFUSED`` is set, when ``COMMIT_PENDING`` reads 1 at
the commit's write, or when ``LINE_WIDTH`` or ``FRAME_HEIGHT`` is out of range. A
refused commit changes nothing else. Software repeats it once ``COMMIT_PENDING`` reads 0.
The other fields of that write (``ENABLE``, ``BYPASS``) are still written.

Status and sticky flags
-----------------------

The error flags are raised in the pixel domain (section Errors) and sent to the register
domain by a handshake, together with ``FRAME_COUNT``. A flag, or a new ``FRAME_COUNT``,
appears in ``STATUS`` within 40 ``clk_reg`` cycles of its event or honoured start of
frame. A flag stays until software writes 1 to it. An event in
the same cycle as the clearing write, or any later one, leaves the flag set. A flag is
never lost and never shows an event twice, however the events and clears fall, except
that ``rst_pix_n`` drops events that have not yet crossed (section Resets).
``COMMIT_REFUSED`` belongs to the register domain and behaves the same way.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A clear of a flag meets a new event of that flag
     - The flag reads 1 afterwards. A clear erases only events that reached the register
       domain before the clearing write.
   * - A commit meets a start of frame
     - The order is free within the crossing's 2 to 4 ``clk_pix`` cycles, counted from
       the ``clk_reg`` edge after the one that raises ``reg_ack`` for the commit's write.
       The frame then
       runs entirely on the old set or entirely on the new one, and the new set applies
       from the next frame at the latest.
   * - A commit while ``COMMIT_PENDING`` is 1
     - Refused as above. The pending set is adopted unchanged.
   * - A register write during ``rst_pix_n``
     - Completes normally. A commit during ``rst_pix_n`` stays pending and is adopted
       when the pixel domain leaves reset.
   * - A start of frame while the pixel domain fetches its set after ``rst_pix_n``
     - Ignored, with the rest of that frame and no flag. A start of frame sampled 24 or
       more ``clk_pix`` cycles after ``rst_pix_n`` rises is honoured when a committed set
       is held and ``clk_reg`` runs at 50 MHz.
   * - Two error events of one flag in one frame
     - The flag is set once; nothing counts them.

Resets
------

Each reset clears its own domain only and is asserted asynchronously. Its release is
synchronized to its own clock inside the block, and ``test_mode`` bypasses that
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_reg_n``
     - Every register reads its reset value afterwards. A commit in flight is lost, and
       the pixel domain keeps the set it adopted last. ``reg_ack`` stays low during the
       reset. The held set is emptied, so a later ``rst_pix_n`` waits for a new commit.
       Flags in transfer from the pixel domain at the reset arrive after it.
   * - ``rst_pix_n``
     - The pixel domain holds no set, stops processing and ignores the stream.
       ``pix_out_valid`` is low during the reset and until the first honoured start of
       frame has produced output. After release the pixel domain fetches the held set
       (last committed) by itself. ``FRAME_COUNT`` restarts at 0: during the reset it
       reads the last count sent or 0, and it reads 0 within 40 ``clk_reg`` cycles of
       the release. Error events that
       have not reached ``STATUS`` when the reset asserts are lost with the rest of
       the pixel domain, so an event up to 40 ``clk_reg`` cycles before the reset may
       never show.
   * - both
     - As power-up: nothing is processed until the first commit.

Each reset must stay asserted for at least 24 ``clk_pix`` cycles and 10 ``clk_reg``
cycles, with both clocks running: 204 ns at 117.5 MHz, and 200 ns at 141.0 MHz, where the
register clock's 10 cycles are the longer. That covers the other
domain's synchronizers and the return of both handshakes to idle. A register access may
start in the first ``clk_reg`` cycle after ``rst_reg_n`` rises and completes normally.
The block first samples ``reg_req`` at the third ``clk_reg`` edge after ``rst_reg_n``
rises, because the release passes the reset synchronizer first. Bounds in ``clk_reg``
cycles hold with ``clk_pix`` at 25 MHz or more, and bounds in time hold at the nominal
clocks.

Memory test
-----------

The test revisions test their eight SRAMs with March C- and two backgrounds, four
macros at a time. The specification (section Memory test) gives the algorithm, the
macro numbers, the cycle count (174.3 us at 117.5 MHz, 145.3 us at 141.0 MHz) and what
the test covers. A test
program uses this sequence:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Access
     - Purpose
   * - 1
     - read ``STATUS`` until ``COMMIT_PENDING`` = 0, then write 1 to ``COMMIT_REFUSED``
     - no commit waits, and the flag is clear. If ``COMMIT_PENDING`` still reads 1
       after 100 us, a set waits for a start of frame that does not come: write
       ``MBIST_CONTROL`` = 1, read ``MBIST_STATUS`` until ``BUSY`` = 0 and repeat this
       step
   * - 2
     - write ``CONTROL`` = 0x100 (``ENABLE`` = 0, ``COMMIT``), read ``STATUS``
     - the set that the test leaves in place; ``COMMIT_REFUSED`` must read 0, else
       repeat from step 1
   * - 3
     - read ``MBIST_STATUS`` until ``BUSY`` = 0, keep ``RUNS``, then write
       ``MBIST_CONTROL`` = 1
     - start
   * - 4
     - read ``MBIST_STATUS`` until ``BUSY`` = 0
     - at most 20,487 ``clk_pix`` cycles plus 1 us for the two crossings, 176 us at
       117.5 MHz and 146.3 us at 141.0 MHz
   * - 5
     - read ``MBIST_STATUS`` and ``MBIST_FAIL``
     - pass when ``DONE`` = 1, ``FAIL`` = 0 and ``RUNS`` has grown by one

``MBIST_STATUS`` of a passing test therefore reads 0x0002 with ``RUNS`` in [23:16].
After power-up, with or without a commit of ``ENABLE`` = 0, the test can start once
``BUSY`` reads 0, within 40 ``clk_reg`` cycles of the release. The stream may stop
anywhere, in the middle of a frame too, because an honoured start abandons the frame in
progress and a refused one drops a set that waits with ``ENABLE`` = 1. ``BUSY`` reads 1 from the cycle after the write of
``START`` is acknowledged until the judged start's state has crossed back and the start
handshake has returned to idle, and then for as long as the test runs. While ``BUSY``
reads 1, ``DONE``, ``REFUSED``, ``FAIL`` and ``MBIST_FAIL`` read 0. A refused start ends
with ``BUSY`` = 0, ``REFUSED`` = 1 and the other result fields 0 within 40 ``clk_reg``
cycles of the write. An honoured test ends with ``BUSY`` = 0 and ``DONE`` = 1, with
``FAIL`` and ``MBIST_FAIL`` as found, within 40 ``clk_reg`` cycles of its last cycle.
``MBIST_FAIL`` reads 0 when ``FAIL`` is 0.

While the test runs the pixel input is ignored and raises no error flag,
``FRAME_COUNT`` does not move, and ``pix_out_valid`` is low from the 19th ``clk_pix``
cycle after the start is judged. The first frame after a test gives exactly the output
of the first frame after a reset with the same set.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``START`` written while ``BUSY`` reads 1
     - Ignored. The running start or test goes on, and its result is not changed.
   * - A start with ``ENABLE`` = 1 active and no set waiting, in a frame or between
       frames
     - Refused.
   * - A start with a set waiting that has ``ENABLE`` = 1
     - Refused, and the waiting set is dropped without being adopted, so
       ``COMMIT_PENDING`` reads 0 within 8 ``clk_reg`` and 6 ``clk_pix`` cycles of the
       judgement and the active set stays. The held set stays the last committed one,
       which a later ``rst_pix_n`` fetches again. A start of frame sampled in the
       judgement cycle adopts the set instead, and the start is refused.
   * - A start with a set waiting that has ``ENABLE`` = 0
     - Honoured. The set is adopted in the judgement cycle, and a frame in progress is
       abandoned without an error flag. Its pixels that still leave may be processed
       partly with the adopted set.
   * - A commit of ``ENABLE`` = 0 and then a start
     - The start is judged against the committed set, since the start's write cannot
       overtake the commit's: two accesses of the port are at least three ``clk_reg``
       cycles apart and each crossing takes 2 to 4 ``clk_pix`` cycles.
   * - A commit while the test runs
     - Accepted as a commit. Its set waits, ``COMMIT_PENDING`` reads 1, and after the
       test the set is adopted at the next start of frame while no frame is in progress,
       or at once if the pixel domain holds no set. A second commit meanwhile is refused as pending.
   * - A start of frame in the judgement cycle or later, until the test ends
     - Ignored with the rest of its frame, with no flag, and one sampled at the edge
       that sets ``DONE`` is honoured.
   * - A status read while the result crosses
     - Returns the fields of one transfer, either the old or the new, never a mix.
   * - ``rst_pix_n`` at any time
     - A test stops, and the result and ``RUNS`` are cleared. ``MBIST_STATUS`` reads 0
       within 40 ``clk_reg`` cycles of the release. The line stores hold whatever the
       test left.
   * - ``rst_pix_n`` while a start crosses
     - While the register domain still holds the start's request, the start is judged
       after the release, again if it had been judged before. The pixel domain then
       holds no set, so the start is honoured, also where ``ENABLE`` = 1 was active
       before the reset, unless a waiting set with ``ENABLE`` = 1 is seen first. Once
       the request has been acknowledged the start is lost, and ``MBIST_STATUS`` then
       reads 0. ``RUNS`` (1 or 0) tells the two apart. A test that starts this way
       runs before the held set is fetched again, so ``COMMIT_PENDING`` reads 1 until
       the test has ended and the set has been adopted.
   * - ``rst_pix_n`` while the result of a test crosses
     - Until the pixel domain's first status transfer after the release has landed, a
       read returns either the whole result of the test, with ``FAIL`` and
       ``MBIST_FAIL`` as found, or 0, and never ``DONE`` with ``FAIL`` cleared.
       ``MBIST_STATUS`` reads 0 within 40 ``clk_reg`` cycles of the release.
   * - ``rst_pix_n`` while the result is sent again after ``rst_reg_n``
     - ``BUSY`` reads 1 until a transfer has landed. A read may then show the whole
       result from before the reset, and ``MBIST_STATUS`` reads 0 within 40
       ``clk_reg`` cycles of the release.
   * - ``rst_reg_n`` at any time
     - The memory test registers read 0 during the reset. From the release ``BUSY``
       reads 1 until the result has been sent again, within 40 ``clk_reg`` cycles, and
       a ``START`` meanwhile is ignored. A test runs on. ``FRAME_COUNT`` and the sticky
       flags behave as in the released revisions.
   * - ``rst_reg_n`` while a start crosses
     - The start may be lost, or judged as usual and honoured or refused, and the order
       is free. ``RUNS`` and ``REFUSED`` in the result that is sent again show which.
   * - ``rst_reg_n`` while the result crosses or is sent again
     - As ``rst_reg_n`` at any time. A transfer in flight at the reset may land after
       the release, and the result then reads as before, or ``BUSY`` while a test runs.
   * - Both resets together, at any time
     - As after power-up. After ``BUSY`` while the result is sent again,
       ``MBIST_STATUS`` and ``MBIST_FAIL`` read 0, ``RUNS`` is 0 and no test runs.
