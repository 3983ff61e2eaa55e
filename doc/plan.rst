Adelboden-CAC specification
===========================

Adelboden-CAC corrects axial chromatic aberration in the demosaiced RGB stream of an
endoscope camera. A lens that focuses the three colours at slightly different depths
leaves one channel sharp and blurs the other two, which shows as coloured fringes at
edges. For every pixel we look at a window of 5 rows by ``WINDOW_WIDTH`` columns around
it, find the sharpest channel, and add that channel's high-pass detail to the low-passed
other two. The block takes and gives one pixel per clock at 117.5 MHz, enough for
1920 x 1080 at 50 frames per second, on IHP SG13G2.

The block is one flat level, ``cac``, built from this repository in two revisions,
``base`` and ``final``, which adds fringe desaturation, and in a test revision of each,
``base_mbist`` and ``final_mbist``, which add a memory self-test (section Memory test).
Release 1.0 is ``base`` and ``final``, and release 1.1 adds the two test revisions.
Release 1.2 adds ``final_mbist_141``, ``final_mbist`` at 141 MHz for 60 frames per second
(section Speed grade 141 MHz). Release 1.3 rebuilds the grade for the chip's tapeout,
with spare cells and a revision field that a metal change can set (section Speed grade
for tapeout).
Ports and registers are in the interface document (Adelboden-CAC interface).

RTL freeze
----------

The base RTL is frozen. ``LATENCY`` is 19 cycles and ``WINDOW_WIDTH`` is 3, for both
revisions. The final revision's RTL, reference model and testbench changes are a patch
that the build applies to a copy of the frozen files, so the base still builds from
them unchanged and its netlist stays the signed-off one. The outline is frozen with them: a die of 1913.28 by 1205.82 um around a core
of 1893.12 by 1183.14 um, which the base revision's scan netlist fills to 49.8% outside
the macros at an aspect ratio of 1.6. The RTL last changed in commit f9b5ba9. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Work
   * - Registers
     - ``cac_regs``
     - register port, setting registers, commit, status (``clk_reg``)
   * - Configuration crossing
     - ``cac_cfg_sync``
     - held set to the pixel domain, events and frame count back
   * - Frame control
     - ``cac_frame_ctrl``
     - input register, line and column counters, generated pixels, error events
   * - Line buffer
     - ``cac_line_buffer``
     - four line stores in eight SRAMs, prefetch, capture registers, read buffers
   * - Window former
     - ``cac_window``
     - 5 x ``WINDOW_WIDTH`` window with edge replication
   * - Sharpness estimator
     - ``cac_sharpness``
     - sums of absolute differences, window sums, normalization
   * - Vote
     - ``cac_vote``
     - sharpest channel with margin and hysteresis
   * - Transfer filter
     - ``cac_transfer``
     - low-pass, high-pass, gains, clip, bypass, output register
   * - Fringe desaturation
     - ``cac_desat``
     - final revision only

Library cells are used only inside wrappers: ``cac_sram`` (one
``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST inputs tied off, ``A_DLY`` tied to 1, bit
mask all ones), ``cac_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``),
``cac_sync`` (two flops) and ``cac_reset_sync`` (asynchronous assertion, synchronous
release, bypassed by ``test_mode``).

The sizing parameter is ``WINDOW_WIDTH``, odd, from 3 to 7. We write h for
(``WINDOW_WIDTH`` - 1) / 2. The window always has 5 rows. The plan was 5, to be set
after the first synthesis to the width whose logic cells (buffers and ties aside) come
nearest the planned 31,500. Synthesis counted 26,554 at width 3, 38,681 at 5 and 50,471
at 7, so the block is built at width 3 (h = 1).

Function
--------

Window
~~~~~~

Output pixel (y, x) uses input rows y - 2 to y + 2 and columns x - h to x + h. We
number the window's rows r = 0 (row y - 2) to 4 (row y + 2) and its columns k = 0
(column x - h) to 2h. A row or column outside the frame is replaced by the nearest one
inside, so the top rows repeat row 0, the bottom rows repeat the last row, and likewise
for columns. We write p(r, k) for one channel's 10-bit value, and C = p(2, h) for the
centre.

Sharpness
~~~~~~~~~

For each channel c the activity is the sum of absolute differences between horizontal
and vertical neighbours::

    S = sum over r = 0..4,  k = 0..2h-1  of |p(r,k) - p(r,k+1)|
      + sum over r = 0..3,  k = 0..2h    of |p(r,k) - p(r+1,k)|

and the window sum is ``SUM`` = the sum of all 5 x ``WINDOW_WIDTH`` values. Both are
at most 16 bits for every width. The activity is normalized by local brightness without
a divider. Let D = ``SUM`` + ``BRIGHTNESS_FLOOR`` (17 bits). For D > 0, e is the bit
position of D's leading one (0 to 16) and m is the 6 bits below it, with zeros where D
has no bits below position 0::

    m  = ((D << 6) >> e) & 63
    RT = floor(16384 / (64 + m))          (129 to 256)
    N  = min(2047, (S * RT) >> e)

so N is close to 256 S / D. For D = 0 the reciprocal saturates (RT = 511, e = 0). D is 0
only when the window is black and the floor is 0, and S is then 0, so N is 0. Since S is
at most 4 ``SUM``, N stays below about 1040, and the limit of 2047 is never reached.

Vote
~~~~

The vote picks the channel with the largest normalized score, R (code 1), G (code 2), B
(code 3), or none (code 0). The choice for the previous output pixel of the same line,
``prev``, gets the hysteresis bias::

    T(c)   = N(c) + (c == prev ? VOTE_HYSTERESIS : 0)
    win    = the channel with the largest T; a tie goes to the lower code
    second = the largest T of the other two channels
    lead   = T(win) - T(second)
    choice = (lead >= VOTE_MARGIN) ? win : prev

The choice is none for the output pixel at column 0 of every line, whatever the scores,
and that pixel's lead is the one computed with ``prev`` = none, which adds no bias.
``prev`` for column x is the choice of column x - 1. The confidence is the lead,
limited to 4095; the final revision reads it. With
R = 100, G = 98, B = 10, a margin of 5 and a bias of 20, column 1 after a none at
column 0 keeps none, because R leads G by only 2.

Transfer filter
~~~~~~~~~~~~~~~

The low-pass is a separable binomial over the window. The vertical weights are
1 4 6 4 1 and the horizontal ones 1 2 1 (width 3), 1 4 6 4 1 (width 5) or
1 6 15 20 15 6 1 (width 7), with total weight 2^(3 + ``WINDOW_WIDTH``)::

    LP = (sum of wv(r) * wh(k) * p(r,k) + 2^(2 + WINDOW_WIDTH)) >> (3 + WINDOW_WIDTH)
    HP = C - LP                                        (signed, 11 bits)

For a choice w of R, G or B, each of the two other channels c leaves as::

    Q     = GAIN_c * HP(w)                             (signed)
    out_c = clip(LP_c + ((Q + 32) >>> 6), 0, 1023)

where ``>>>`` is an arithmetic shift, so the term is Q / 64 rounded half up. The winner
leaves as its centre value C_w. When the choice is none, or ``BYPASS`` is set in the
active set, every channel leaves as its centre value. A pass flag (bypass, or a choice
of none) travels with each pixel to the output.

Bypass keeps the latency, the edge handling and the frame timing of correction, so the
output frame is the input frame delayed by the same number of cycles.

Fringe desaturation (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds one unit, ``cac_desat``, in the three stages that the base uses
only to carry the pixel (15 to 17). Where the vote could not make up its mind at an
edge, a coloured fringe is likely to remain after the transfer filter. There we pull the
colour differences R - G and B - G of the corrected pixel toward zero by
``DESAT_GAIN``, and leave G as it is.

Three figures travel with each pixel from the vote to stage 15:

* The confidence, the lead of the vote (section Vote) limited to 4095, so 12 bits. It
  is the lead of the candidate that the registered previous choice selects, whether
  or not that lead reaches the margin, so it includes the hysteresis bias when the
  choice is held. At column 0 it is the lead computed with no previous choice.
* The edge flag, set when the largest of the three activities S(R), S(G), S(B) is at
  least the ``ACTIVITY`` field of ``DESAT_THRESHOLD`` (reset 512). We test the raw
  activity, not the normalized score N, because N divides by the channel's own
  brightness, so noise of one or two codes in a dark channel gives N above 50. As
  raw activity that noise stays near 90 in a 5 x 3 window, bright noise of 10 codes
  near 250, while a step from 100 to 500 across one column gives 2000 and a blurred
  ramp of 200, 300, 400 gives 1000.
* The bypass flag, ``BYPASS`` of the active set. It travels with the valid and pass
  flags and, like them, is never gated.

A pixel is desaturated when::

    desat = edge and not bypass and (confidence < CONFIDENCE)

Only ``BYPASS`` exempts a pixel. A choice of none does not, because a low-confidence
edge is exactly where the vote keeps none and the fringe stays. Such a pixel leaves the
transfer filter as its centre value and is then desaturated like any other. A
``CONFIDENCE`` field of 0 never desaturates, since the confidence is never negative,
and with it (the reset value) the final revision gives exactly the base's output.

With k = ``DESAT_GAIN`` (8 bits, unsigned, 8 fraction bits, so the product takes k as
a positive 9-bit number) and the corrected pixel (R, G, B) from stage 14::

    dR    = R - G                                      (signed, 11 bits)
    dB    = B - G
    R_out = R - ((k * dR + 128) >>> 8)                 (k * dR signed, 19 bits)
    B_out = B - ((k * dB + 128) >>> 8)
    G_out = G

The shift is arithmetic, so the term is k d / 256 rounded half up. For every k from 0
to 255 the term lies between 0 and d inclusive, so R_out lies between G and R and needs
no clipping. The decision and the products are those of the pixel itself, so a
pixel that is not desaturated never meets a product left in a gated register. A gain of
0 changes nothing, and the largest gain, 255, leaves about 1/256 of the difference. For example R = 600, G = 500, B = 450 with k = 128 gives dR = 100,
dB = -50, and leaves as R = 550, G = 500, B = 475. A pixel that is not desaturated
leaves exactly as stage 14 gave it.

Output pixels whose window holds generated pixels (the right edge and the two virtual
lines) are desaturated by the same rule, from the scores of their own window.

The work is split over the carry stages: stage 15 forms dR, dB and the desat decision,
stage 16 the two products, and stage 17 the rounding and the subtractions. Stages 18 and
19 stay as in the base, so ``LATENCY`` is 19 in both revisions. In the vote, each of the
four candidates of stage 9 also forms its lead and the limit to 4095, and stage 10
selects the lead with the choice. The choice itself stays exactly the base's, which the
equivalence checker proves from reset on ``choice_0`` and ``choice_1`` (``make
vote-proof``). The edge flag is formed in stage 6, where the
activities are complete. Confidence and edge flag are carried to stage 14 beside the
transfer arithmetic, and the bypass flag beside the pass flag.

Frame timing
------------

Latency
~~~~~~~

``LATENCY`` is 19 cycles and is frozen for both revisions. An output pixel leaves
``LATENCY`` cycles after the last pixel of its window, input pixel (y + 2, x + h),
counted from the edge that samples that pixel to the edge at which the next stage
samples the output. ``LATENCY`` + h is at most 22 for every width (20 at width 3), so
even the right-edge pixels, counted from the last real pixel they share, leave within
22 cycles. Output rows 0 to ``FRAME_HEIGHT`` - 3 come from input rows 2 to
``FRAME_HEIGHT`` - 1, and the last two output rows from the two virtual lines below.

Generated pixels
~~~~~~~~~~~~~~~~

The block generates the pixels that a window needs beyond the right and bottom edges:

* Virtual columns. After the pixel with ``pix_in_eol`` sampled at edge E, virtual
  columns 1 to h follow at edges E + 1 to E + h, one a cycle. They repeat the line's
  last column and give the line's last h output pixels.
* Virtual lines. Two lines follow the frame's last line. A virtual line runs
  ``LINE_WIDTH`` columns at one a cycle with no gaps, followed by its own h virtual
  columns, and repeats the frame's last line. Let S be the edge at which a line's column
  0 is sampled and E the one of its last column. Virtual line 0 starts at
  max(S(last) + P, E(last) + 9), and virtual line 1 at max(S(v0) + P, E(v0) + 9), where
  P is the measured line period S(last) - S(last - 1), limited to 16383.

The left and top edges need no generated pixels. The first h columns and the first two
lines fill the window and produce no output.

Blanking and frame order
~~~~~~~~~~~~~~~~~~~~~~~~

A line's first pixel must come at least 9 cycles after the previous line's last pixel
(8 idle cycles). That covers h virtual columns, the last line-store write and the
prefetch of the next line's first two pixel pairs. A frame is honoured when its start of
frame is sampled at or after edge E(v1) + h + 20, where E(v1) is the last column of
virtual line 1. The pipeline has then drained, so new settings never meet a pixel of the
old frame. An early start of frame during the drain raises ``SOF_EARLY`` but does not
lengthen the drain. With regular lines of period P and at least 8 idle cycles, the next start of
frame may come 2P + h + 20 cycles after the last line's last pixel at the earliest
(about two line periods).

A start of frame is honoured when the pixel domain holds a set with ``ENABLE`` set and
no frame is in progress. A held set that waits is adopted at that start of frame, before
``ENABLE`` is read. A start of frame that is not honoured, and every pixel until the next
honoured one, is ignored. ``FRAME_COUNT`` counts honoured starts of frame.

Errors
~~~~~~

While a frame is in progress, the block raises an event and abandons the frame when the
input breaks a rule. Pixels already in the pipeline still leave, so an output line can
end without ``pix_out_eol``. No virtual lines follow, and the pipeline drains. The
offending pixel is dropped, and a generated pixel of the same cycle is still processed.
The drain ends 20 cycles after the offending pixel: a start of frame sampled 20 or more
cycles after it is judged as usual, and an earlier one raises ``SOF_EARLY``. An error in
the drain of a whole frame does not lengthen it. The block then ignores the stream until
the next start of frame that it honours. It never stalls.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Rule broken
   * - ``SOF_EARLY``
     - a pixel with ``pix_in_sof`` while a frame is in progress (real or virtual lines,
       or the drain); the start of frame itself is ignored
   * - ``LINE_SHORT``
     - ``pix_in_eol`` on a pixel before column ``LINE_WIDTH`` - 1
   * - ``LINE_LONG``
     - no ``pix_in_eol`` on column ``LINE_WIDTH`` - 1
   * - ``HBLANK_SHORT``
     - a line's first pixel fewer than 9 cycles after the previous line's last pixel. A
       pixel with ``pix_in_sof``, or a pixel after the last line, is not a line's first
       pixel, so it raises only ``SOF_EARLY`` or ``FRAME_LONG``.
   * - ``FRAME_LONG``
     - a pixel without ``pix_in_sof`` after the last line's last pixel, while the frame is
       still in progress

A frame with too few lines shows as ``SOF_EARLY`` at the next frame. Events are raised
only in a frame in progress, so a stream that arrives before the first commit, or while
``ENABLE`` is 0, raises none.

Pipeline
--------

Stage n holds the work on a pixel n - 1 cycles after the edge that sampled it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - input register at the west edge
   * - 2
     - window column from the input and the four line-store pixels, edge replication
   * - 3 to 5
     - absolute differences, adder trees and window sums; low-pass in parallel
   * - 6 to 8
     - leading one, reciprocal table and the normalization multiply in two stages
   * - 9
     - four vote candidates, one for each possible previous choice (in the final
       revision with each candidate's lead, and the edge flag)
   * - 10
     - vote select on the registered choice
   * - 11
     - high-pass and gain select, duplicated for each multiplier
   * - 12, 13
     - the two transfer multipliers
   * - 14
     - add low-pass, clip, steer to channel positions, bypass
   * - 15 to 17
     - carried unchanged in the base. Final revision: colour differences and the
       desaturation decision (15), products (16), rounding and subtraction (17)
   * - 18, 19
     - transport to the east edge and output register

Three paths are known to be hard. The hysteresis makes each choice depend on the
previous one, a loop of bias add, compare and select. Stage 9 computes the outcome for
each of the four possible previous choices, so the loop in stage 10 is only a 4:1
select on the registered 2-bit choice. The select then steers one channel's high-pass
into both multipliers, which gets stage 11 to itself, with the choice register
duplicated for each multiplier. The SRAM's clock-to-output is 6.4 to 6.6 ns at the slow
corner, so every read is captured in a register at the macro's pins and then gets a
full stage to reach the window.

Line buffer
~~~~~~~~~~~

Four line stores each hold one line of up to 960 pixel pairs in two macros: pairs 0 to
479 in one and 480 to 959 in the other. A 64-bit word holds pixel 2p in bits [29:0] and
pixel 2p + 1 in bits [59:30]. Bits [63:60] are written 0. The stores rotate: the store
with the oldest line is read for the window and then overwritten with the current line
at the same address, and it then holds the newest line.

A read goes through the address register, the SRAM, the capture register and one
transport stage, so it is issued two pairs ahead. The read of pair p + 2 is issued when
pixel 2p is sampled, for all four stores. The write of pair p is issued when pixel 2p + 1
is sampled, or with ``pix_in_eol`` for the half-filled last pair of an odd line. A macro
so sees at most one read and one write per pixel pair, never in the same cycle. Pairs 0
and 1 of the next line are read in the first cycles of horizontal blanking.

Each store keeps three read pairs at the window, indexed by pair number modulo 3. Two are
not enough: when ``pix_in_valid`` drops after an even pixel, the pair in use, the next
pair and the pair just read are all live.

Window former
~~~~~~~~~~~~~

The window is a shift register of ``WINDOW_WIDTH`` columns of 5 pixels. A new column
enters for every real or virtual pixel, and the window holds while no pixel comes. At
column 0 of a line every position is loaded with column 0, which gives the left edge. A
virtual column repeats the newest column, which gives the right edge. For input row j
(0 at the top), window row r takes the line that is min(4 - r, j) lines older than the
input row, which repeats row 0 at the top. A virtual line takes the newest store's pixel
as its input row, and it is written to the line store like a real line, which repeats
the last row at the bottom.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``clk_pix``
     - 8.51 ns
     - pixel datapath, line buffer, vote, active set
   * - ``clk_reg``
     - 20 ns
     - register port, setting registers, held set, sticky flags

The clocks are asynchronous. In the ``shift`` mode the tester drives both at 25 MHz.
Setup uncertainty is 255 ps and hold uncertainty 50 ps in every mode. Timing is signed off
at slow_1p08V_125C and fast_1p32V_m40C with 5% OCV.

Two handshakes cross between the domains. The held set goes to the pixel domain under a
four-phase request and acknowledge: the register domain raises its request with the set
steady, the pixel domain takes the set when its synchronized copy of the request is high
(at once when it holds no set, otherwise at the next start of frame that comes while no
frame is in progress) and raises its acknowledge, and both then return to low. After its
own reset, the pixel domain raises a level that asks the register domain to offer the
held set again. Events and the frame count go the other way under a second four-phase
handshake. Its data registers in the pixel domain have no reset and load only when a
request is raised, and no request is raised during ``rst_pix_n`` or in the first cycle
after its release. The reset drops the request at once while the register domain's
synchronized copy can stay high for a few ``clk_reg`` cycles, so the data must outlast
it. Both handshakes carry only data that stays steady while sampled, and every control
level passes a ``cac_sync``. The held set's data registers
have no reset, so a register reset during a transfer can never tear the set that the
pixel domain takes.

Each reset is asserted asynchronously, released through a ``cac_reset_sync`` in its own
domain, and clears only that domain. The minimum length and the effects are in the
interface document (section Resets).

Clock gating and test
---------------------

Clock gates idle the datapath stages whose input stage holds no pixel, real or virtual,
so the pipeline stops during blanking once drained. Line-buffer reads and generated
pixels open the gates they need. The valid and pass flags and the output stages are
never gated. In bypass the sharpness, vote and transfer arithmetic stay gated, while the
line buffer, the window and the centre-pixel delay run. In the final revision the
desaturation products are gated with the other arithmetic in bypass, and the pixel and
its flags keep moving through stages 15 to 17.

Every flop is a scan flop. Eight chains never mix clocks: chains 0 to 6 in ``clk_pix``,
chain 7 in ``clk_reg``. In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every clock
gate is open through its test enable and the reset synchronizers are bypassed. The
chains are stitched by location after global placement, and no chain ends on a
synchronizer's first stage.

``scan_en`` reaches every scan flop and clock gate, about 4,900 pins. It is timed at
40 ns in ``shift`` and is static in ``func``, so neither slew nor timing asks for a deep
tree. The fanout does: the kit's libraries set a default maximum fanout of 8 on every
output, which sign-off's electrical check holds every net to. We therefore build the
tree ourselves before the clock tree, clustering the pins by location into groups of
eight, which gives the smallest tree that meets the limit (about 610 leaf buffers and
90 above them for 4,900 pins, five levels). The tree is marked dont_touch because
timing repair otherwise removed part of it for area and chained the rest 14 levels
deep, which gains nothing on a 40 ns path.

Floorplan
---------

The outline is 1.6 times as wide as it is tall. Utilization is the standard-cell area of
the scan-inserted base netlist over the core area less the macros' area, and it is 50%.
The eight SRAMs are 784.48 um by 191.34 um, 1.20 mm2 together. The core is sized from
the first synthesis so that the cells fill half of what the macros leave. The final
revision keeps that outline, the pin positions and the macro placement exactly, and its
standard cells may be placed anew. The pins of both revisions are placed from a list
written from the signed-off base layout at RTL freeze, since the pin placer would
otherwise move them inside their regions with every new netlist. Its scan-inserted netlist is expected to fill about
54% of the same area, and the floorplan check holds it to 52% to 56%.

The SRAMs keep orientations R0 and MX so that Metal5 straps cross their Metal4 supply
pins. They stand in two columns of four in the west part of the core, with a corridor of
at least 80 um between the core's west edge and the bank and a gap of at least 50 um
between the columns, because only Metal2 and Metal4 run north to south and neither
crosses a macro. Rows face each other in pairs across two east-west channels with all
pins on the channel side, and the capture, address and write-data registers of each
macro sit in its channel. The pixel band runs between the two pairs: the pixel input
enters it at the west edge, where the window former sits, and the sharpness and low-pass
work flows east. Vote, transfer filter and output register fill the east part of the
core next to the output pins, and the register file sits in the north-east corner under
the register pins. ``clk_pix`` enters on the south edge at the foot of the column gap.

Placement keeps this order by regions during global placement. The window, the three
sharpness lanes and the low-pass filters are held in the pixel band, which ends at the
bank's east edge, and each SRAM's capture, address and write-data registers are held in
a strip about 38 um deep in front of its pins. Without them the placer spread sharpness
logic into the channels and pulled capture registers hundreds of microns away from
their SRAM, so the window's nets went round the SRAM rows and overflowed the channels'
mouths at global routing. The regions are lifted after global placement, so that
repair and clock buffers go where the timing needs them.

The SRAM clock pins hang on a branch of their own from the ``clk_pix`` port, three
levels of two, built after the register tree and marked dont_touch. Their clock must
arrive about 1 ns before that of the registers around them. The SRAM's clock-to-output
leaves only about 1.1 ns of the period for the capture register, which an early SRAM
clock widens, and its inputs need up to 1.4 ns of hold at the slow corner, which an
early SRAM clock shrinks, while their setup has over 6 ns to spare. The branch is
shorter than the register tree's 8 to 11 levels, which gives that lead by construction,
and the flow prints the lead of every SRAM over its capture registers after the tree,
its repair and the ECO.

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5 and
TopMetal1, and every SRAM gets a Metal5 VDD strap in its pin-side band, where VDD!
reaches Metal4 only in short stubs, and VDD and VSS straps over its array.
VDDARRAY! is tied to VDD. TopMetal2 belongs to the chip. Static IR drop stays within 3%
on each rail, with the chip's TopMetal2 straps crossing ours as the sources.

Memory test
-----------

The test revisions ``base_mbist`` and ``final_mbist`` add an at-speed self-test of the
eight SRAMs, which software starts and reads through the register port. A chip's
production test runs it once the block is out of reset, and it also runs in the field
between video sessions. The released revisions stay as they are: each test revision is
its released revision with the patch ``eco/mbist.patch`` (base) or
``eco/final_mbist.patch`` (final) applied to a copy of its sources, in the same outline,
with the same ports, pins and SRAM placement.

Controller
~~~~~~~~~~

One new unit, ``cac_mbist``, runs in the ``clk_pix`` domain. It uses the macros'
functional port. Each line store's address, write-data and enable registers get a
multiplexer in front of their D inputs, which selects the controller while a test runs
and the line buffer's control otherwise. The test therefore covers those registers, the
hold cells behind them, the routes to the macro pins, the early SRAM clock and the
macro's functional inputs, all at the pixel clock. The macros' test ports (``A_BIST_*``)
stay tied off as in release 1.0, so no macro pin changes its clock or its mode, and the
SRAM clock branch is the same as in the released layouts. In the test revisions the
write-data and capture registers are 64 bits wide, so the four bits that no pixel uses
are written and read too. In functional operation bits [63:60] are still written 0.

Each macro has a comparator and a sticky fail flag next to its capture register, in its
channel. ``A_DOUT`` settles up to 6.6 ns after ``A_CLK`` at the slow corner, which
leaves about 1.1 ns of the 8.51 ns period after OCV, uncertainty and the capture flop's
setup. The 64-bit compare tree needs about as much again, so it must never sit on
``A_DOUT``: the capture register takes the word at the edge after the read, and the
comparator looks at the capture register one cycle later. The controller sends each channel the address,
the operation and three bits that describe the expected word (value, background,
address parity), and each macro forms its 64-bit write word and expected word from them
locally. A mismatch sets the macro's fail flag and tells the controller, which keeps the
first failing address and macro.

Macros are numbered m = 2s + h, where s is the line store (0 to 3) and h is 0 for the
macro of pairs 0 to 479 and 1 for the macro of pairs 480 to 959. Macro m is instance
``u_line_buffer.g_store[s].u_store.g_macro[h].u_sram.u_macro``.

Algorithm
~~~~~~~~~

The test is March C-, six elements and ten operations per address, over all 512
addresses of each macro, not only the 480 that video uses::

    M0 any order   (w0)
    M1 up          (r0, w1)
    M2 up          (r1, w0)
    M3 down        (r0, w1)
    M4 down        (r1, w0)
    M5 any order   (r0)

Up runs from address 0 to 511, and down and "any order" here run as M0 up and M5 down.
w0 writes the background word and w1 its complement, and r0 and r1 read and compare
them. March C- runs twice on each macro, with two backgrounds:

* solid: every bit of the background word is 0;
* alternating: bit i of the word at address a is (i + a) mod 2, so the word is
  0xAAAA_AAAA_AAAA_AAAA at even addresses and 0x5555_5555_5555_5555 at odd ones, and
  neighbouring bits and neighbouring addresses differ.

``A_BM`` is tied to all ones in every revision, so no pass tests the bit mask.

Every operation takes one ``clk_pix`` cycle, and operations follow back to back, with no
idle cycle between elements, backgrounds or groups. One macro of each line store is
tested at a time: group 0 holds the four macros with h = 0 (m = 0, 2, 4, 6) and group 1
the four with h = 1. Group 0 runs both backgrounds first, then group 1. The count is::

    operations    2 groups x 2 backgrounds x 10 operations x 512 addresses = 20,480
    start           1 cycle  (the start is judged, and the controller's operation
                              register takes the first operation)
    drain           4 cycles (line-store register, macro, capture, compare and fail
                              flag of the last read)
    return          1 cycle  (the fail flags cross the bank to a register at the
                              controller)
    result          1 cycle  (DONE is set)
    total      20,487 clk_pix cycles = 174.3 us at 117.5 MHz

The controller stands at the east end of the bank and its outputs drive about 600
multiplexer pins along both channels, so its operation register and the return
register each give those wires a whole cycle.

The test always runs to the end. ``FAIL`` collects every macro that failed any compare,
and the first failing address and macro are those of the first failing compare in test
order. When several macros of a group fail in the same cycle the lowest m is kept.

Fault models
~~~~~~~~~~~~

March C- detects, in a bit-oriented memory, every stuck-at fault, every transition fault
(a cell that cannot go from 0 to 1 or from 1 to 0), the address decoder faults of a
single-port memory (an address that reaches no cell, several cells, or another
address's cell), and the unlinked inversion, idempotent and state coupling faults
between any two cells. The macro is 64 bits wide, so the two backgrounds decide what
holds for bits of the same word: the solid background writes every bit of a word alike
and cannot see a coupling between two of them, and the alternating background writes
neighbouring bits to opposite values, so a coupling between logical neighbours of one
word shows as a mismatch. The kit does not publish the bit and row scrambling of the
macro, so the alternating background is a logical checkerboard, not a proven physical
one.

Two kinds of coupling inside one word are not covered. Bits at an even distance (bit 0
and bit 2, for example) hold equal values in both backgrounds, so a state coupling
between them never shows. And every write after M0 inverts every bit of the word, so an
inversion or idempotent coupling between two bits of one word is found only where the
coupling acts after the victim's own write, which the usual word-oriented fault model
does not grant. The log2(64) + 1 = 7 backgrounds that would close both gaps cost
51,200 more cycles (436 us), and are not used.

Also not covered: data retention (the test has no pause), read disturb and
deceptive reads (each element reads a cell once), linked coupling faults, pattern
sensitive faults of neighbourhoods larger than two cells, faults that show only at
another supply or temperature than the test's, delay faults slower than one
``clk_pix`` period in the macro's address path beyond what back-to-back operations
reach, and the macro's own test port, bit mask and ``A_DLY`` input, which are tied off.
A fault in the line buffer's logic outside the multiplexed registers is left to the
scan patterns, as in release 1.0.

Operation
~~~~~~~~~

A start (``MBIST_CONTROL.START``) crosses to the pixel domain under a four-phase
handshake of its own. The pixel domain judges it in the cycle after its synchronized
request is seen, against the set that the test would leave in place: the waiting set if
one waits, otherwise the active set. The start is honoured when that set has ``ENABLE``
= 0, or when the pixel domain holds no set and none waits, and it is refused otherwise,
with ``REFUSED`` set. A refused start that finds a set waiting with ``ENABLE`` = 1 drops
that set: the pixel domain acknowledges the offer without adopting it, so
``COMMIT_PENDING`` falls and the active set stays. A set left waiting when the stream
stopped, between frames or inside one, so cannot block the test. The held set in the
register domain stays the last committed one. A start that arrives while a test runs is
ignored.

An honoured start adopts the waiting set, if there is one, in its judgement cycle. If a
frame is in progress (real or virtual lines, or the drain) it is abandoned as after an
input error (section Errors), but without an event: pixels already in the pipeline leave
in the next 18 cycles and no later pixel of that frame is produced. Those pixels may
meet the adopted set in the stages that they have still to pass, so their values belong
to neither set. So a host whose
stream has stopped in the middle of a frame commits ``ENABLE`` = 0 and starts the test,
with no reset, and if its last commit still waits it starts once first to drop it. A start during a frame that runs with ``ENABLE`` = 1 and no new set is
refused. While ``ENABLE`` = 0 is active frame control honours no start of frame, so it is
idle, and a start while such a stream runs is honoured.

From the judgement cycle until the test ends (``DONE`` set) no start of frame is
honoured and the pixel input raises no error event, and a start of frame sampled at the
edge that sets ``DONE`` is honoured. ``pix_out_valid`` is low from the
19th cycle after the judgement, once the pipeline has drained. A commit during the test
waits like any other commit: its set is held, ``COMMIT_PENDING`` reads 1, and no set is
adopted while the test runs. After the test the release 1.0 rules apply, so the set is
adopted at the next start of frame while no frame is in progress, or at once if the
pixel domain holds no set.

When the test ends the line stores hold test patterns and the read buffers and capture
registers hold test words. Frame control, the window and every other stage carry no
state from one frame to the next that a test could change, so the first frame after a
test gives exactly the output of the first frame after reset with the same set. The
vote's previous choice and the measured line period restart at the first honoured start
of frame, as they do after reset.

The result (``BUSY``, ``DONE``, ``REFUSED``, ``FAIL``, the first failing address and
macro, and a count of honoured starts) is held in the pixel domain and reaches the
register domain with the status transfer of section Clocks, resets and crossings, so a
one-cycle change is never lost. Every judged start clears ``DONE``, ``REFUSED``, ``FAIL``
and the first failing address and macro. The pixel domain raises the start's
acknowledge only after a status transfer that it launched after the judgement has
landed in the register domain, so the register domain already holds the judged state
when its start handshake returns to idle. The register domain shows ``BUSY`` while its
start handshake is not idle, while the transferred state says the test runs, and after
``rst_reg_n`` until the result has been sent again. While ``BUSY`` reads 1 the other
result fields read 0, so a host that polls ``BUSY`` never reads the result of an
earlier test.

After ``rst_reg_n`` the register domain raises a level that asks for the result again,
and the pixel domain sends it with its next transfer, so the result reads as before
within 40 ``clk_reg`` cycles of the release. A test in progress at ``rst_reg_n`` runs on.
``rst_pix_n`` during a test aborts it, and ``rst_pix_n`` at any time clears the result and
the count of starts, so ``MBIST_STATUS`` reads 0 once the pixel domain's first status
transfer after the reset has crossed. The status transfer's data registers have no
reset and load only with a new request, which waits until the first cycle after the
release, so that ``rst_pix_n`` cannot change them while the register domain can still
sample them. The start and
status handshakes, the request to send again and the result registers run on the
free-running ``clk_pix``; only the March engine is behind the controller's clock gate.
The minimum reset lengths of release 1.0 (24 ``clk_pix`` and 10 ``clk_reg`` cycles)
cover the three handshakes and the request to send again.

The interface document (section Memory test) gives the register sequence and the
outcome wherever a start, a commit, a status read or a reset meet.

Test and power
~~~~~~~~~~~~~~

In ``shift`` no macro is selected, whatever the chains hold: every macro's ``A_MEN`` is
held low while ``scan_en`` is 1, in the test revisions' copy of the ``cac_sram``
wrapper. That gate lies on the path from the enable registers to the macro pins, whose
setup has over 6 ns to spare, and ``scan_en`` is static in ``func``. The controller's flops are
scan flops on the existing ``clk_pix`` chains, which stay balanced and never mix clocks,
and the March engine's clock passes a ``cac_clock_gate`` that is open only from an
honoured start until the result is held.

In video, each of the four stores reads one word every two pixels and one store writes
one word every two pixels, 2.5 macro accesses per cycle. The test runs four macros at
once, one access per macro per cycle, 4 accesses per cycle, while the datapath stands
still, gated as in blanking. Running all eight at once would halve the time to 87 us but
draw eight accesses per cycle, more than the signed-off block was ever measured at. The
test's own power and static IR drop are measured on the routed test revisions from the
activity of the bench run ``test=mbist``, and must stay within 3% per rail like the
functional figures.

Verification of the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of each test revision uses its own model of the macro, in which a run can
plant stuck-at, transition, address and coupling faults, and checks every test's result
against the first failing compare that March C- gives for the planted faults. The run
``test=mbist`` covers the operation cases of the interface document, and the runs
``test=resets`` add a sweep of ``rst_pix_n``, ``rst_reg_n`` and both together, at their
minimum lengths, over every cycle of the start handshake, of the result transfer at the
end of a test and of the request to send the result again, from random settings, clock
phase and test state. The run ``test=stalled_commit`` stops the stream while a set with
``ENABLE`` = 1 waits, once after a frame and once inside one, and runs the interface's
test program to a passing test with no reset. The project's check ``status-transfer``
asserts ``rst_pix_n`` in each cycle of a status transfer, in every revision, and holds
the transfer's data registers unchanged until the first transfer after the release.

The register port can only bound when ``DONE`` is set, within the crossing's spread, so
its exact cycle is held in the pixel domain by three assertions in ``cac_mbist``:

* ``first_operation_on_time``: the operation register holds operation 0 of the test in
  the cycle after the judgement;
* ``one_operation_a_cycle``: while the test runs, the operation register moves to the
  next operation of the count above in every cycle;
* ``result_on_time``: ``DONE`` rises exactly six cycles after the cycle that holds
  operation 20,479 (four of drain, the return and the result).

Together they place the rise of ``DONE`` in the 20,487th cycle counted from the
judgement cycle as the first. A copy of the controller whose result comes one cycle late
must fail ``result_on_time`` in ``test=mbist`` (``make own-checks-bad`` in the test
revisions).

Floorplan of the test revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No pin, macro or outline changes. The controller sits at the east end of the bank,
where the two channels end, and sends address, operation and expected-word bits along
each channel to its four macros. The comparators and fail flags sit at each macro's pins
with its capture register. The multiplexers sit in front of the address, write-data and
enable registers, on paths that start at the line buffer's control, so the paths from
those registers to the macro pins keep their timing. The added logic is estimated at
1,500 to 2,500 cells. The final revision's drop cost about 17 um2 of cell area per added
logic cell, so utilization was estimated at 52% to 54% in ``base_mbist`` and 56% to 58%
in ``final_mbist``, before a trial synthesis set the floorplan check's bands of the
test revisions.

Speed grade 141 MHz
-------------------

A 60 fps scope model needs the corrector at 1920 x 1080 and 60 frames per second, 124.4
Mpixel/s active. With the 50 fps grade's share of blanking (117.5 MHz for 103.7
Mpixel/s, a ratio of 1.133) that is a pixel clock of 141.0 MHz, 7.09 ns at the slow
corner with 5% OCV. The speed grade is one more revision, ``final_mbist_141``, built on
the most complete function: ``final_mbist``'s sources with one more patch
(``eco/final_mbist_141.patch``), signed off by ``signoff/cac_final_mbist_141.toml`` on
the 141 MHz limits. The four released revisions stay exactly as released.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Revision
     - Made from
     - Constraints
   * - ``final_mbist_141``
     - ``final_mbist`` with ``eco/final_mbist_141.patch``
     - ``constraints/func_141.sdc``, ``shift_141.sdc`` and ``flow_141.sdc``, which set
       the pixel period and the crossing bound ahead of the common files

What stays
~~~~~~~~~~

The grade is a drop-in for ``final_mbist`` in the same floorplan slot. It keeps the cell
name ``cac``, every port, the register map (the ID register's revision field reads 5),
``clk_reg`` at 50 MHz, scan shift at 25 MHz, the uncertainties of 255 ps for setup and
50 ps for hold, the slow, typical and fast corners, and the outline, pin positions and
SRAM placement, held by sign-off's frozen check against the base's routed layout. The
latency stays 19 cycles after the window's last pixel, because the ISP's delay matching
counts cycles, and one pixel is taken and given per clock. The memory test keeps its
20,487 cycles, 145.3 us at 141 MHz.

After ``rst_pix_n`` the pixel domain fetches the held set through both clocks, so the
first honoured start of frame moves with the clocks' ratio, and each ``clk_reg`` cycle of
the fetch now costs 2.82 ``clk_pix`` cycles instead of 2.35. The interface document
keeps 24 ``clk_pix`` cycles (section Resets), and the fetch bounds the first honoured
start as follows, with the handshake idle and a committed set held. Count the
``clk_pix`` edges after ``rst_pix_n`` rises at the port. The reset synchronizer's first
flop takes the release at edge 1, or at edge 2 where the release falls inside its
recovery window, so the domain leaves reset after edge 3 at the latest and ``need`` rises
at edge 4. ``need`` reaches ``clk_reg`` within the crossing bound D, is sampled by the
first ``clk_reg`` edge after that and passes the second synchronizer flop one ``clk_reg``
period R later, and the offer rises one period after that, at most D + 3R after edge 4.
The offer reaches ``clk_pix`` within D, so the first synchronizer flop takes it at edge
F, at most 4 + floor((2D + 3R)/P) + 1 with P the ``clk_pix`` period, the second flop at
F + 1 and ``offer_seen`` at F + 2. The set is captured in the next cycle, and a start of
frame sampled at edge F + 3 is the first that finds it held. The first honoured start of
frame is therefore sampled by edge 8 + floor((2D + 3R)/P) at the latest:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Clocks
     - P
     - D
     - bound
     - bench, ``test=resets``
   * - 117.5 MHz and 50 MHz
     - 8.51 ns
     - 8.5 ns
     - edge 17
     - first honoured at 15
   * - 141 MHz and 50 MHz
     - 7.09 ns
     - 7.0 ns
     - edge 18
     - first honoured at 16

Both bounds lie well inside the interface's 24 cycles. The bench's starts come earlier,
because the routed crossing delays are far below D and most clock phases wait less than
a whole period at each synchronizer. The runs ``test=resets`` put a start of frame in
each of the first 20 cycles after the release and at cycles 23 and 24, where it must be
honoured, at random phases of the two clocks. They accept either outcome before cycle
24, so the bound itself is derived here and not asserted by the bench.

The port budgets stay in nanoseconds: 3.4 ns outside the block at the pixel input and
output, and 10 ns each way at the register port. The abutting demosaic and colour
correction stages and the register hub keep their own delays when the clock gets
faster, so these budgets do not scale with the period. The crossings and the reset
inputs are bounded to 7.0 ns, the specification's maximum delay, one pixel period less
margin, in both modes. Static IR drop stays within 3% per rail, now at the higher clock.

Where the period goes
~~~~~~~~~~~~~~~~~~~~~

Of the 7.09 ns, 255 ps go to the setup uncertainty. The scan flop's setup at the slow
corner is 0.30 to 0.35 ns at the usual slews and up to 0.55 ns at a slow one, and OCV
takes 5% of the divergent part of the launch and capture clock paths on each side, about
0.1 ns with the register tree's insertion of about 1.6 ns. That leaves about 6.3 ns from
a launching clock pin to a D pin, clock-to-output and the 5% late derate of the data
path included. At 8.51 ns the same count gives about 7.7 ns, and the worst stage of
``final_mbist``, vote stage 9, used 7.6 ns of it after routing (run record
place-04), so the grade needs about 1.3 ns more from that stage and less from the
others.

The grade keeps ``final_mbist``'s logic and its stage table (section Pipeline). Each
stage's worst path on the routed layouts at the slow corner, as the flow's stage report
gives it (``make -f flow/flow.mk stages-final``), with the data delay from the launching
clock pin and the setup slack (ns, run release-1.2):

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Stage
     - ``final_mbist`` at 8.51 ns, delay
     - grade at 7.09 ns, delay
     - grade, slack
   * - 2, window column
     - 6.478
     - 5.871
     - +0.513
   * - 3, sharpness sums
     - 7.031
     - 6.208
     - +0.171
   * - 7, normalization
     - 6.917
     - 6.001
     - +0.364
   * - 8, normalization
     - 7.448
     - 5.872
     - +0.549
   * - 9, vote candidates
     - 7.615
     - 6.249
     - +0.226
   * - 12, transfer multiplier
     - 6.386
     - 5.275
     - +1.047
   * - 16, desaturation products
     - 6.330
     - 5.863
     - +0.494
   * - SRAM read into the capture register
     - 7.012
     - 6.934
     - +0.218
   * - line-store write data
     - 6.574
     - 5.677
     - +0.477
   * - frame control counters
     - 6.047
     - 6.027
     - +0.379

The other stages have at least 0.69 ns of slack. Layout repair at the tighter clock found
the 1.3 ns of stage 9 by sizing and buffering, so the grade needs no change of the RTL.
A rebalancing of the RTL that met the placed bar (worst slack after global placement,
before repair, within about 5% of the period) routed worse than the unchanged RTL, by
routing at -1.706 ns of setup and -3.463 ns of recovery, and was not taken (run record
place-05). The
unchanged RTL misses that bar by 3.2 ns on the line-store write data, whose weak driver
across the bank repair mends. Release 1.3 takes the rebalancing, with a flow that keeps
its routed timing (section Speed grade for tapeout).

SRAM read
~~~~~~~~~

``A_DOUT`` rises 6.42 to 6.73 ns and falls 6.31 to 6.59 ns after ``A_CLK`` at the slow
corner over the Liberty's range of ``A_CLK`` slew and ``A_DOUT`` load, up to 7.07 ns
with the late derate. The 6.4 to 6.6 ns and the 1.1 ns left for the capture register in
the sections Pipeline and Floorplan hold at 8.51 ns only. At 7.09 ns the read into the
capture register meets the period only because the SRAM is clocked ahead of its capture
registers. For each bit the least lead of the SRAM's clock over its capture register is

   L_min = 1.05 D(s, C) + P + t + U + (K_late - K_early) - R - T

with D the Liberty's ``A_CLK`` to ``A_DOUT`` delay at the macro's own ``A_CLK`` slew s
and that bit's load C in the layout, P the wire and any buffer to the capture register's
D, t that register's setup, U the setup uncertainty, R the pessimism that the timer
gives back on the two branches' common part, and T the period. The lead L is taken
between late arrivals, the capture register's K_late less the SRAM's, so it already
holds the late derate of the SRAM's branch, and K_late - K_early adds the early derate
of the capture register's branch, about 5% of its 1.6 ns. At the Liberty's worst slew and load this
is about 0.74 ns, and at 0.1 ns and 10 fF about 0.45 ns. The layout's slews of 0.064 ns
and loads of 5 to 7.4 fF give minima of 0.54 to 0.58 ns. The flow works the minimum
out for every bit after the tree, after its repair and after the ECO, fails a lead under
it, and is seen to fail on the same layout with the period cut by 0.3 ns
(``make sram-lead-bad``). Its margin equals the timer's slack of the read to within a
picosecond on the repaired and routed nets.

The lead is the capture registers' clock arrival less the SRAM's, so a shorter register
tree shortens it one for one unless the SRAM branch shortens with it. A short lead also
cuts the hold of the SRAM inputs at the slow corner (1.03 ns on ``A_DIN`` at the
layout's slews), which the write-data, address and enable registers launch on the
register tree: at a lead of 0.80 ns the hold is met only with the wire and the hold
cells in front of the pins, where ``final_mbist``'s 1.22 ns left 0.31 ns without them.
Sign-off's hold check covers these pins, and its worst hold slack at the slow corner
is +0.27 ns. The lead's upper end is set by the capture registers' hold at the fast
corner, where ``A_DOUT`` falls at least 2.32 ns after ``A_CLK`` (2.20 ns with the early
derate), which allows a lead of about 2.1 ns, and by the SRAM inputs' setup, which has
over 4.4 ns to spare. The kit gives no minimum cycle time for the macro beyond the
Liberty's arcs and the minimum pulse width at ``A_CLK``, 0.40 ns at the slow corner
against a half period of 3.55 ns, so the grade's SRAM timing rests on those arcs.

Clock tree
~~~~~~~~~~

The register tree is built by the same scripts as in every revision. At 7.09 ns it came
out with 8 to 11 levels and 1.50 to 1.76 ns of insertion at the slow corner after the
ECO, against 8 to 13 levels and 1.92 to 2.18 ns in ``final_mbist``, with the same skew of
about 0.26 ns outside the SRAM branch, so OCV on divergent clock paths costs about 40 ps
less. The SRAM branch keeps its three levels (0.77 to 0.79 ns), and the SRAM lead fell
with the register tree from 1.22 to 1.37 ns to 0.80 to 0.90 ns. The flow reports
insertion and skew for every branch, the SRAM branch, the ungated tree and each clock
gate's, after the tree, after its repair and after the ECO. No further change pays: the
gated branches' skew is at most 0.24 ns, a shorter register tree would shrink the SRAM
lead one for one below what the reads need, and the reads already meet the period with
0.22 ns to spare.

Reset release
~~~~~~~~~~~~~

The synchronized ``rst_pix_n`` leaves ``u_pix_reset`` and reaches the clears of 5,007
pixel-domain flops through the buffer tree that the layout's repair builds for slew,
fanout and the recovery check, about 1,000 buffers in up to 21 levels. The release
reaches the clears 2.5 to 6.7 ns after the clock edge at the slow corner, and since the
registers' clock arrives about 1.6 ns after the synchronizer's launch, the worst recovery
slack is +1.29 ns in ``func`` at the slow corner and the worst removal slack +0.27 ns at
the fast corner (sign-off). Every region is therefore released in the same cycle, and
no second synchronizer stage or hand-built tree is needed. In ``shift`` the reset port
reaches the clears through the synchronizer's bypass, bounded to 7.0 ns, with +1.14 ns
of recovery slack. The flow reports the tree's levels, buffers and arrivals by unit
after repair and after the ECO.

Power
~~~~~

Power scales with the clock. On the workload, sign-off's power analysis gives 53.2 mW at
the typical corner against 44.4 mW at 8.51 ns, and on the fault-free memory test 41.0 mW
against 34.6 mW. Both are measured from bench runs at 7.09 ns (run release-1.2).

The analysis weights each of the SRAM clock pin's energies by the product of the static
probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``, as if the three were independent.
In the design ``A_MEN`` is high exactly when one of the other two is, so every access is
counted at a fraction of its energy, less the rarer the accesses. The SRAM power is
therefore also worked out from the bench's own count of reads and writes in the power
window and the Liberty's energy of an access at the typical corner, 68.9 pJ a read and
80.0 pJ a write (``scripts/sram_power.py``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run at 7.09 ns
     - accesses per cycle
     - SRAMs from counts
     - SRAMs in sign-off's figure
   * - workload
     - 2.47
     - 24.7 mW
     - 7.7 mW
   * - memory test
     - 4.00
     - 42.0 mW
     - 20.6 mW

The block's power is budgeted with the count figure in place of sign-off's SRAM share,
about 70 mW on the workload and about 62 mW on the memory test (integration notes,
section Speed grade 141 MHz). Static IR drop stays far within 3% per rail in both runs
(VDD 0.13% and 0.15%, VSS 0.07% and 0.10%). Sign-off's drop rests on the same analysis,
so ``make sram-power`` works it out again with every macro topped up to a busy macro's
power from the counts: 3.09 mW each on the workload, where the eight share the accesses,
and 10.50 mW each in the memory test, as if all eight were busy rather than four, which
bounds the drop of either group. The worst drop stays at the same cells and the same
figures on both rails, since it lies in the pixel band away from the macros' grids, and
the worst drop at a macro pin rises from 0.71 to 0.73 mV (run record signoff-04).

Floorplan of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No pin, macro or outline changes, and the grade's netlist fills the same area as
``final_mbist``'s: 56.6% by the plan's definition in the trial synthesis, so the
floorplan check holds it to the same band of 55% to 59%, and release 1.3's netlist
fills 57.5% with the spare cells counted apart. The routed grade of release 1.3 (run
release-1.3) keeps the floorplan of every revision:

.. image:: images/layout_final_mbist_141.png
   :width: 600
   :alt: routed speed grade: the eight SRAMs in two columns of four facing two channels,
         the pixel band between the pairs, vote, transfer and desaturation in the east strip

Speed grade for tapeout
-----------------------

``final_mbist_141`` is the next block to go to the chip's tapeout. Once the base layers
are ordered, a fix can be made in metal only, and that needs spare cells already placed
in the layout and a revision field that a metal change can set. Release 1.2 has neither.
Its closure also did not survive a change of the netlist: the rebalanced RTL of run
place-05 met the placed bar but routed at -1.706 ns of setup and -3.2 to -3.5 ns of
recovery in ``shift``. Spare cells change the netlist too, so we first fixed both causes
of those losses in the flow, and then rebuilt the grade with the rebalanced RTL, the
spare cells and the revision cells. The result is release 1.3.

What stays
~~~~~~~~~~

Everything that release 1.2 kept stays: the cell name ``cac``, every port, the register
map and the ID value 0x43414353, ``clk_pix`` at 7.09 ns, ``clk_reg`` at 50 MHz, scan
shift at 25 MHz, the uncertainties, the three corners, the port budgets in nanoseconds,
the crossing bounds of at most 7.0 ns, the latency of 19 cycles and one pixel per clock.
The outline and pins are held to the base's routed layout by sign-off's frozen check,
and the SRAM places by the own check ``sram-places``. The grade's locked limits do not
change.

``base``, ``final``, ``base_mbist`` and ``final_mbist`` keep their RTL, bench, patches,
configurations and routed DEFs byte for byte, and ``make signoff`` holds the DEFs to
their release checksums. Every change of the flow is therefore a setting of the grade
alone. Release 1.2's layout of the grade is replaced, and it still rebuilds from
release 1.2's commit (347dfb1).

RTL
~~~

The grade's patch takes the four moves of run place-05: ``slot_virtual`` decoded from
the frame control's state register, a write word built in each line store, a one-hot
read-buffer select in each store, and a one-hot source for each window row. No stage is
added and the latency stays 19 cycles.

The same patch holds the revision bit wrapper and the register file's use of it
(section Revision cells), so the other revisions keep their sources.

The placed bar is the worst setup slack at the slow corner after placement, before
timing repair, with scan flops, clock gates, OCV and uncertainty, and it must lie within
5% of the period (-0.35 ns). It counts every endpoint except the 512 SRAM capture
registers. Their slack before the tree comes from the lead of the SRAM clock branch,
which is built with the tree, so they stand at -0.395 ns whatever the RTL, and the
own check ``sram-lead`` judges them after the tree. The row of the placed bar in
``signoff/pending`` is removed once the bar is met.

Spare cells
~~~~~~~~~~~

The spare cells stand in clusters of a fixed mix. They are placed after the floorplan
and before global placement as fixed cells, so the placer works round them and no later
step moves them. Standard cells stand only in the west corridor, the column gap, the two
channels, the pixel band and the east strip, and each of these areas gets one row of
clusters along its centre line. The pitch puts every standard cell within 120 um of a
cluster, measured in a straight line from the cell's centre to the cluster's centre.

With a row along the centre line of an area 2w wide, the farthest point lies at the
area's edge halfway between two clusters, so the pitch p must satisfy::

    (p/2)^2 + w^2 <= 120^2

The pixel band is 198 um tall (y = 501.30 to 699.30 um in die coordinates, which this
section uses throughout), so w = 99 um and
p <= 2 sqrt(120^2 - 99^2) = 135.6 um. A row of length L gets k = ceil(L / p) clusters
at a pitch of L / k, the first and last half a pitch from the row's ends, so the row's
ends are covered as well as its middle. The column gap splits the band and both
channels in two, and each part is a row of its own. Each 784.5 um half of the band gets
6 clusters at 130.7 um, so the farthest point of the band lies 119.2 um from a
cluster. The flow prints each area's count, pitch and farthest point:

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 14 18

   * - Area
     - Size (um)
     - Clusters
     - Pitch (um)
     - Farthest (um)
   * - west corridor
     - 100.7 x 1183.1
     - 6
     - 197.2
     - 115.2
   * - column gap
     - 70.4 x 1183.1
     - 6
     - 197.2
     - 109.5
   * - east strip
     - 153.0 x 1183.1
     - 7
     - 169.0
     - 114.4
   * - south channel, each half
     - 784.5 x 107.3
     - 4
     - 196.1
     - 112.1
   * - pixel band, each half
     - 784.5 x 198.0
     - 6
     - 130.7
     - 119.2
   * - north channel, each half
     - 784.5 x 111.1
     - 4
     - 196.1
     - 113.2

That is 47 clusters. The corridor and gap clusters keep out of the stretches beside the
two SRAM rows that border the band, where the read data run to the window, since a
trial with clusters there left the router with thousands of violations. A regular grid
does not serve. A cluster at the band's edge reaches a
cell in the middle of the band only within 68 um along the band, and whether a grid's
rows fall inside the 107 um and 111 um tall channels depends on its pitch and alignment, so a
coarse grid can miss them altogether. The floorplan check measures the
distance on the placed layout of ``final_mbist_141``, the only revision with spares, and
fails when any standard cell lies farther than 120 um from every cluster.

A cluster holds the following cells, and tie cells hold every input:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Inputs held
   * - inverter (``sg13g2_inv_1``)
     - 4
     - 4 low
   * - NAND2, NOR2
     - 2 each
     - 8 low
   * - AOI21, OAI21, MUX2
     - 1 each
     - 9 low
   * - XOR2
     - 1
     - 2 low
   * - buffer of drive 4, clock buffer (``sg13g2_buf_4``, the master that the tree
       builder uses most in the grade, 603 of its 1,187 buffers)
     - 1 each
     - 2 low
   * - scan flip-flop with reset (``sg13g2_sdfrbpq_1``)
     - 2
     - D, SCD, SCE and CLK low (8), ``RESET_B`` high (2)

The library's fanout limit of 8 holds on tie nets too, so the 33 inputs held low need
five tie-low cells and the two reset inputs one tie-high, 22 cells of about 300 um2 in a
cluster. Outputs stay open. The clusters in the pixel band leave out the flip-flops and
their tie-high, because the band's rows are the fullest of the block (91% after
placement). Their 25 low inputs need four tie-low cells, 18 cells of about 160 um2,
and their area counts in the band's density before global placement. The corridor and
gap clusters at the band's height keep their flip-flops. In all the layout holds 986
spare cells of 12,458 um2, 3% of the logic cells and 1.2 points of utilization. The
spare cells' names begin with ``spare_``, and they are counted apart from the logic
cells and from the utilization of the scan netlist, so the floorplan check's band of 55%
to 59% stays as it is.

The spares are on no scan chain and in no clock tree. The stitcher skips every cell
whose name begins with ``spare_``, because a scan flop with its clock tied low would
stop it. A spare flip-flop that a metal fix uses must be a scan flop, since a plain flop
wired in by metal is on no chain and breaks full scan. The fix stitches it into a chain
(SCD from the chain's previous flop, Q to the next flop's SCD, SCE to the scan enable
tree) and connects its CLK to a leaf of the clock tree. Where that leaf already drives
eight sinks, the cluster's clock buffer becomes a new leaf driver. The same limit of 8
holds on the scan enable tree, whose leaves are grouped by eights (section Clock gating
and test).

Revision cells
~~~~~~~~~~~~~~

The ID register's revision field [7:4] comes from four revision bit cells behind a
wrapper. Each bit cell is a tie-high and a tie-low cell side by side, and one of the two
is wired to the register read multiplexer. Synthesis and layout keep both cells, so a
metal-only change can set any revision value by moving one connection per bit. The bit
cells sit next to the register file's read multiplexer. The field reads 5 until a metal
change moves it.

What a metal fix costs
~~~~~~~~~~~~~~~~~~~~~~

A metal fix can move, size or buffer no cell, so its timing rests on the routed slack of
the paths that it touches. A spare NAND2 120 um away costs 0.3 to 0.7 ns at the slow
corner. With a strong source and a straight route it is about 0.22 ns of gate delay into
the return wire and the next pin, and about 0.07 ns for the stub that the source net
gains. A ``nand2_1`` source with the spare on the diagonal, 170 um of route each way,
slows the source by 0.26 ns and the spare by its slower input edge, about 0.7 ns with
the late derate. Release 1.2 had +0.171 ns left after routing on sharpness stage 3,
+0.226 ns on vote stage 9 and +0.218 ns on the SRAM read.

The cost is therefore measured on the grade's own routed database. On a copy of it, a
trial cuts the net into the worst endpoint of each pixel stage, of the SRAM read
capture, of the line-store write data and of the frame control, and puts between them
the spare NAND2 of the cluster farthest from the endpoint's driver within the 120 um
rule, as the router routes it. Sign-off times the copy with its late derate, under a
configuration whose ``[frozen]`` table keeps the base layers, and the trial records the
slack lost. The trial keeps timing, not function. Each stage's routed slack should
cover that cost, so that a one-gate fix on any stage can close. A stage that does not is
listed with its figure in the README and the integration notes. Run record eco-01 gives
the trial's figures on release 1.3's layout, and the copy is not handed off.

A later layout of the grade must not fall behind release 1.3's. Its placed slack must
be -0.703 ns or better, and after the far spare a stage that met setup on release 1.3's
layout must still meet it, while one that missed must miss by no more (window stage 2
-0.367 ns, sharpness stage 3 -0.247 ns, line-store write data -0.237 ns). The own check
``grade-floor`` holds every layout of the grade to these figures
(``signoff/grade_floor.tsv``).

Causes of place-05's losses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We laid place-05's netlist out again through detailed routing and the ECO, with a step
report after every step: setup, recovery, hold and removal in ``func`` and ``shift``,
and the pixel band's registers inside and outside the band (run record place-06). The
setup and the recovery losses have separate causes.

Up to the clock tree the band's registers stay in the band, and after the tree and its
repair the design meets setup with +0.237 ns on placement estimates. Routed estimates
read about 0.6 ns worse, and the timing repair after global routing upsized and buffered
to win that back. The band's rows were 91% full after placement and 97% after that
repair, so the repair made room by moving about 100 cells from the band's edge rows
220 um straight across an SRAM row into the channel beside it (from y = 514 um to
y = 291 um, for example), where their nets run round the SRAM row. The routed design
stood at -1.669 ns in the flow's step report at 8 threads (sign-off had read -1.706 ns
on place-05's layout at 4 threads), and one low-pass path through an XOR2 in the
channel took 1.8 ns.
Keeping the repair from moving cells did not help, since the moves come from making
room, not from its placement moves. The grade therefore skips the repair after global
routing. The tree's repair on placement estimates and the ECO on the extracted layout
close it, and the band's cells stay in the band. The ECO makes room the same way, so the
step report counts the band's registers outside the band and each area's rows in use
after the ECO too, and the run records give them.

The tree and its repair met recovery with +1.1 ns in ``func`` and +1.35 ns in ``shift``,
and the routed design still did (+1.19 and +1.62 ns). The ECO's electrical repair then
found 119 reset and clear nets that switching neighbours could flip, and buffered them
into chains against crosstalk, which no limit asks for. Recovery fell to -3.2 ns in both
modes. In the grade, the ECO leaves the nets of each reset release tree, from the reset
source to the clear pins, out of its repair, because the release tree built before
routing already meets recovery.

Sign-off's electrical and timing checks still judge slew, load, fanout, recovery and
removal on those nets. This leaves a known limit: the layout tool's crosstalk estimate
on them is reported, but sign-off does not time crosstalk, so nothing in sign-off checks
them against it. The figures of the grade after both fixes are in the run record of its
layout.

Closure
~~~~~~~

The grade is closed when sign-off passes in ``func`` and ``shift`` at the slow, typical
and fast corners, ``signoff run --release`` passes, and every own check passes, the SRAM
lead check and ``grade-floor`` included. Release 1.2 left each SRAM only 0.22 ns above its least lead, and
the clock tree of the new netlist must still keep every SRAM above it. Violations left
on the routed database are fixed by the flow's scripted ECO. Sign-off's structure check
gets an allow entry for the spare cells only where it reports them, because an entry
that matches nothing fails. It reports none, and neither do the equivalence, crossing
and constraint checks (run record signoff-07).

Two more settings of the grade came out of its layouts. Without the repair after global
routing, the tree's repair is the last one before routing, so it keeps 1.0 ns of setup
in hand instead of 0.1 ns, and the ECO 0.7 ns. Routing took 0.3 to 0.55 ns from the
pixel band's stages, and a one-gate metal fix with a far spare costs up to about 0.7 ns
(section What a metal fix costs). With 0.3 ns for both, the grade's layout of the mended
RTL left eight stages that could not take a far spare, and with 1.0 ns four (run record
signoff-09). The tree's repair also makes room in the band's full rows by moving registers, some across an SRAM
row, after the tree was built for their places. Their leaf wires then ran over 200 um
and gave clock slews of 0.36 ns at the typical corner, against sign-off's 150 ps. After
the repair, every leaf whose slew at a register is over 0.15 ns on placement estimates
gets a larger buffer, and a leaf that stays slow at the largest size gets a second
buffer beside its registers beyond 100 um. Fixing the registers' places during the
repair instead, or buffering every clock net over 200 um, broke routing and the SRAM
lead.

Hand-off
~~~~~~~~

The grade is handed off with the views of release 1.2 and a spare map, which gives every
cluster's cells with their names and coordinates and is written from the routed database
by a script in the repository. The integration notes describe the revision field, the
spare cells, how a metal fix wires in a spare gate and a spare flip-flop, and what each
stage can take. A change note lists what changed against release 1.2's grade.

Release 1.4 is to make a functional fix in metal only on this database, with the base
layers frozen and the revision field moved to 6, under a sign-off configuration of its
own with a ``[frozen]`` table.
