Design review
=============

The plan was reviewed against the requirements before any RTL was written, and again
later from the requirements and the plan alone. Each row gives the failing case that the
review showed, its severity, the fix now in the specification, and the bench run or
layout run that covers it. Bench runs are named by their plusargs (``test=vote``). A row
stays open until its test or run exists and passes. Results are those of commit 9442d95
for the bench and of runs route-04 and signoff-01 for the layout. The final revision's
part of the plan was reviewed the same way, from the requirements and the plan alone,
while its first RTL was written, and the RTL took in its findings (rows 29 to 35).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The vote had three precomputed candidates. With R = 100, G = 98, B = 10, margin 5
       and bias 20, a line that starts with none must keep none, but every candidate
       gives R, G or B.
     - serious
     - Four candidates (R, G, B, none) and a 4:1 select on a 2-bit choice register.
     - ``test=vote``, passes
   * - 2
     - A read of pair p + 1 issued at pixel 2p arrives one cycle late, and a single
       capture register is overwritten before use when reads go two pairs ahead.
     - serious
     - Read pair p + 2 at pixel 2p, and keep read pairs in a buffer per store.
     - ``test=gaps``, passes
   * - 3
     - With both ports registered the block saw ``reg_req`` still high after a one-cycle
       ``reg_ack`` and carried out one request twice.
     - serious
     - Four-phase handshake, ``reg_ack`` held until ``reg_req`` falls.
     - ``test=regs``, passes
   * - 4
     - A width and a height written separately crossed one at a time, so a start of frame
       between them gave a torn frame (1280 by 1080) and a false error.
     - serious
     - Self-clearing commit, whole-set crossing, adoption at the next start of frame,
       ``COMMIT_PENDING`` in ``STATUS``.
     - ``test=regs``, passes
   * - 5
     - The last h outputs of a line share one last real pixel, so a latency counted from
       real pixels cannot be fixed for them.
     - serious
     - Latency counted from the window's last pixel, real or generated. ``LATENCY`` + h
       is at most 22, and the integration notes give the rule.
     - ``test=workload`` checks the count on every output pixel, 19, passes
   * - 6
     - An odd line width never wrote its last pixel, so its columns read a row four lines
       old.
     - serious
     - The last half-filled pair is written with ``pix_in_eol``. Width 16 to 1920 and
       height 8 to 1080, and a commit outside them is refused.
     - ``test=sizes``, ``test=gaps``, pass
   * - 7
     - A start of frame soon after ``rst_pix_n`` was dropped or ran on reset values.
     - serious
     - After its reset the pixel domain holds no set, fetches the held set, and ignores
       starts of frame until it arrives. The bound of 24 cycles is stated.
     - ``test=resets``, passes
   * - 8
     - Desaturation after stage 14 read a frozen confidence in bypass and changed bypassed
       pixels.
     - serious
     - A pass flag travels with each pixel. Only bypass exempts a pixel from desaturation
       (see row 14).
     - final revision, not built yet
   * - 9
     - The SRAM's slow-corner input hold is 1.05 ns on ``A_DIN`` and up to 1.4 ns on
       ``A_ADDR``, so one delay cell a pin leaves about -0.25 ns on 576 pins.
     - serious
     - Two delay cells a timed SRAM input budgeted in the channels, low clock slew at the
       SRAM clock pins, or a falling-edge launch, decided at the first placement.
     - route-04: hold slack +0.054 ns at the fast corner, with 692 delay cells at the SRAM
       inputs and the SRAM clock pins about 1.5 ns ahead of the registers
   * - 10
     - VDD! reaches Metal4 only in short stubs along the pin edge, which regular Metal5
       straps can miss, and VDDARRAY! had no plan.
     - serious
     - A Metal5 VDD strap in every SRAM's pin-side band, straps over the array, and
       VDDARRAY! joined to VDD.
     - own check ``sram-supply``: 512 of 512 stubs crossed, with a via; grid and IR pass
       in signoff-01
   * - 11
     - Only Metal2 and Metal4 run north to south, and a clock entering at the bank's east
       end lies 1.4 mm from its sinks.
     - serious
     - An 80 um west corridor, a 50 um column gap, and ``clk_pix`` at the foot of the gap.
     - floorplan check in CI passes; route-01 took the overflow from 13,676 to 52 tracks;
       ``clk_pix`` latency 1.89 ns and skew 0.30 ns in signoff-01
   * - 12
     - Two read pairs per store are not enough: after an even pixel, with
       ``pix_in_valid`` low for ten cycles, pair p + 2 arrives while pair p is still
       needed and pair p + 1 is unused, and pixel 2p + 1 reads the wrong columns.
     - serious
     - Three read pairs per store, indexed by pair number modulo 3.
     - ``test=gaps`` (long gaps after even and odd pixels), passes
   * - 13
     - With the first virtual line timed by the measured period alone, a last line with
       300 idle cycles inside it is still arriving when the virtual line starts.
     - serious
     - A virtual line starts at the later of S + P and E + 9 of the line before.
     - ``test=gaps`` (irregular last line), passes
   * - 14
     - With a choice of none exempting a pixel, a low-confidence edge, where fringes
       remain, is never desaturated.
     - serious
     - Only bypass exempts a pixel. Desaturation is qualified by an edge test and the
       confidence.
     - final revision, ``test=desat`` (a low-confidence edge where the vote keeps none),
       passes
   * - 15
     - ``rst_reg_n`` asserted while the pixel domain captures the held set tears the set
       or makes its flops metastable, however long the reset.
     - serious
     - The held set's data registers have no reset, and a commit loads them only while
       the handshake is idle.
     - ``test=resets`` (a reset in each cycle of a transfer), passes; the crossings check
       lists the held set as qualified data
   * - 16
     - A second commit while one is pending had no stated outcome, so software could take
       a dropped set as active.
     - serious
     - Refused, with ``COMMIT_REFUSED``.
     - ``test=regs``, passes
   * - 17
     - A clear that crosses to the pixel domain can arrive after a newer event and erase
       it.
     - serious
     - Flags live in the register domain. Events are handed over and a new event wins
       over a clear.
     - ``test=regs``, ``test=errors``, pass
   * - 18
     - ``STATUS`` crossing and sticky flags (lesser).
     - lesser
     - Handshake with the data held in the pixel domain, flags in the register domain.
     - ``test=errors``, passes
   * - 19
     - Minimum vertical blanking must cover the pipeline's drain as well as the virtual
       lines (lesser).
     - lesser
     - A start of frame is honoured from E(v1) + h + 20.
     - ``test=sizes`` and ``test=errors`` (early start in the drain), pass
   * - 20
     - Clock-gate enables must count prefetch reads and generated pixels, and the flags and
       output stages stay clocked, in bypass too (lesser).
     - lesser
     - Stated in the plan (Clock gating and test).
     - ``test=workload``, ``test=vote`` (bypass), pass
   * - 21
     - ``rst_reg_n`` must not tear a transfer in flight (lesser).
     - lesser
     - The held set is loaded only while idle (row 15).
     - ``test=resets``, passes
   * - 22
     - Output flags must not glitch or go unknown after reset (lesser).
     - lesser
     - Output registers reset, flags low with ``pix_out_valid`` low.
     - own check ``reset-x`` on the RTL and the placed netlist, and every bench run, pass
   * - 23
     - Zero brightness with a zero floor (lesser).
     - lesser
     - The reciprocal saturates, and N is 0.
     - ``test=vote``, passes
   * - 24
     - The vote's reset to none must act on the window centred on column 0, and partial
       windows must not update the choice (lesser).
     - lesser
     - Stated in the plan (Vote).
     - ``test=vote``, passes
   * - 25
     - The chip's TopMetal2 strap positions are an assumption (lesser).
     - lesser
     - Written in the integration notes.
     - integration notes, section Power
   * - 26
     - The SRAM has only a fast view at -55 C (lesser).
     - lesser
     - Sign-off pairs it with the cells' fast corner.
     - corners check passes in signoff-01
   * - 27
     - Sign-off's utilization counts the macros (lesser).
     - lesser
     - The 50% and 54% targets come from the project's floorplan check.
     - floorplan check in CI: 49.8%
   * - 28
     - About 4,000 to 5,500 cells beyond the logic (lesser).
     - lesser
     - Counted at the first synthesis and placement.
     - signoff-01: 36,279 placed cells against 27,228 synthesized, with 953 hold cells,
       1,188 clock buffers and a 700-buffer scan enable tree
   * - 29
     - Final revision. With the edge test on the normalized score N at a fixed 32, noise
       of two codes in a dark channel of a flat red area (600, 40, 20) gives N(B) of 61,
       so the whole area is taken for an edge and leaves as (320, 40, 30).
     - serious
     - The edge test compares the raw activity S with the new ``ACTIVITY`` field of
       ``DESAT_THRESHOLD`` (reset 512). That noise gives S of about 90, a real step 2000.
     - final revision, ``test=desat`` (noisy flat area unchanged, step desaturated,
       ``ACTIVITY`` at the largest activity and one above), passes
   * - 30
     - Final revision. The bypass flag was carried in registers that are gated in bypass,
       so the first bypass frame after a desaturating frame met a stale decision and
       stale products, and a red value of 20 wrapped to 994.
     - serious
     - The bypass flag travels with the pass flag and is never gated, and only the
       pixel's own decision selects its products.
     - final revision, ``test=desat`` (bypass frame after a desaturating one), passes
   * - 31
     - Final revision. With the confidence forced to 0 at column 0, every edge pixel in
       column 0 was desaturated, although the vote there was forced, not undecided.
     - lesser
     - Column 0 takes the lead computed with no previous choice.
     - final revision, ``test=desat`` (a step across column 0 at ``CONFIDENCE`` just
       under and at its unbiased lead), passes
   * - 32
     - The plan did not say how the frozen base still builds once the final revision
       changes the vote, registers and top.
     - lesser
     - The final revision is a patch applied to copies of the frozen files (plan, RTL
       freeze), and ``make signoff`` builds and signs off both.
     - ``test=regs`` of the base (0x2C and 0x30 reserved), ``test=desat_regs`` of the
       final, both pass
   * - 33
     - The interface said the new registers apply from the first start of frame after a
       commit, which contradicts the free order of a commit that meets a start of frame.
     - lesser
     - They are adopted like every other setting (interface, Commit).
     - final revision, ``test=desat_regs`` (commits in mid-frame of every field),
       passes
   * - 34
     - The ``ID`` row gave only the base's value.
     - lesser
     - Both values are given.
     - ``test=regs`` of both revisions, passes
   * - 35
     - The die is 1913.28 by 1205.82 um, an aspect of 1.587, while the core is 1.600.
     - lesser
     - None. The outline was frozen at RTL freeze with the core at 1.6 and the die
       margins of whole tracks and rows around it, and the final revision must keep it.
     - floorplan check (core aspect 1.6001)
