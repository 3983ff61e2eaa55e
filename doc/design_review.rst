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

Memory test
-----------

The memory test of the test revisions was reviewed twice before its RTL was written.
Rows 36 to 40 are the findings on its plan. Rows 41 to 54 come from a second review of
the specification (the plan's section Memory test and the interface's registers and
section Memory test), from the requirements and those sections alone. The
specification took in every fix before the RTL was written. Results are those of the
bench of commit 6b58ef7 and of run release-1.1, and for rows 45 and 47 those of the
bench of commit 75f5f69 and of run release-1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - Video stops with ``ENABLE`` = 1 and the host commits ``ENABLE`` = 0 and starts the
       test. The commit is adopted only at a start of frame, which never comes, so the
       start is refused and only ``rst_pix_n`` helps.
     - serious
     - A start is judged against the waiting set, and an honoured start adopts it
       (row 41 widens this to a stream stopped in mid-frame, row 88 to a set that
       waits with ``ENABLE`` = 1).
     - ``test=mbist`` (stream stopped, ``ENABLE`` = 0 committed, started with no reset),
       passes
   * - 37
     - Through the macro's test port, ``A_BIST_CLK`` stays on the ordinary tree while
       the Liberty times ``A_DOUT`` from ``A_CLK``, so test reads would be timed from
       a clock about 1 ns away from the one that launches them.
     - serious
     - The test uses the functional port. The test port stays tied off and the SRAM
       clock branch is unchanged.
     - routed timing of both test revisions and the SRAM clock lead printed by the flow
       (runs place-03 and release-1.1), pass
   * - 38
     - Scan sees the macro as a black box and the test port bypasses the functional
       inputs, so a stuck-at on a hold cell in front of ``A_ADDR[8]`` aliases half a
       macro and passes both.
     - serious
     - The controller drives the D inputs of the address, write-data and enable
       registers, and write data and capture are 64 bits wide.
     - ``test=mbist`` (faults planted in the SRAM model, an alias of ``A_ADDR[8]``
       among them), passes
   * - 39
     - The final revision's drop cost about 17 um2 per added cell, so 1,500 to 2,500
       cells add 2.5 to 4.2 points and both test revisions would fail the floorplan
       check's present bands.
     - serious
     - Estimates of 52% to 54% and 56% to 58%, a trial synthesis, and bands of the test
       revisions from it.
     - run record syn-03, floorplan check of the placed test revisions, passes
   * - 40
     - A flop-driven ``A_BIST_EN`` has no timing arc and is an unconstrained endpoint,
       while the datasheet's idle cycle around its change is never checked.
     - serious
     - Does not arise, since the test port stays tied off.
     - CI's early sign-off of both test revisions (``constrained``), passes
   * - 41
     - The stream stops in the middle of a frame, which is legal. The frame stays in
       progress for good, so a start that needs frame control idle is refused and a
       commit of ``ENABLE`` = 0 never leaves ``COMMIT_PENDING``.
     - serious
     - An honoured start abandons a frame in progress, as an input error does but
       without a flag. The plan's adoption of a waiting set whenever frame control is
       idle is not needed and was dropped, so release 1.0's commit rules hold unchanged.
     - ``test=mbist`` (``ENABLE`` = 0 committed in a running frame, then a start),
       passes
   * - 42
     - A status transfer launched before the judgement lands after it and clears
       ``BUSY`` with the earlier test's ``DONE`` = 1, so the host reads a pass for a
       test that has just begun.
     - serious
     - The start's acknowledge rises only after a status transfer launched after the
       judgement has landed, and ``BUSY`` covers the start handshake until it is idle.
       Other result fields read 0 while ``BUSY`` is 1.
     - ``test=mbist`` (fields read 0 while ``BUSY`` is 1, a ``START`` as the first
       access after ``rst_reg_n`` during a test and after a result), passes
   * - 43
     - A start lost at ``rst_reg_n`` shows, after the result is sent again, as the
       earlier test's pass.
     - serious
     - ``RUNS`` counts honoured starts. The test program compares it before and after.
     - ``test=mbist`` (``RUNS`` checked after every test), passes
   * - 44
     - If the start acknowledge sits behind the controller's clock gate, it never falls
       once the gate closes, and the start handshake locks.
     - serious
     - Handshakes, the request to send again and the result registers run on the
       free-running clock. Only the March engine is gated.
     - ``test=mbist`` (refused starts followed by an honoured one), passes
   * - 45
     - ``rst_pix_n`` clears the transfer's fail bits but not ``DONE`` while the register
       domain samples them, which reads as a false pass.
     - serious
     - The status transfer's data registers have no reset, and the reset clears only
       the request (row 89 completes this).
     - crossings check of both test revisions (structure of the qualified transfer),
       passes; ``test=resets`` (seeds 1 to 3) of both test revisions puts ``rst_pix_n``,
       ``rst_reg_n`` and both in every cycle of the result transfer with a fault
       planted, passes, and fails at offsets 3 to 5 on a copy whose reset clears the
       transfer's fail bits
   * - 46
     - The specification claimed that couplings between logical neighbours of one word
       are found. Bits at an even distance hold equal values in both backgrounds, and
       intra-word inversion and idempotent couplings need a fault model that acts after
       the victim's own write.
     - lesser
     - Both gaps are listed as not covered, with the cost of the seven backgrounds that
       would close them.
     - specification, section Memory test
   * - 47
     - ``rst_pix_n`` while a start crosses can also lose the start, which the table did
       not list.
     - lesser
     - Listed, with ``RUNS`` to tell the cases apart.
     - ``test=resets`` (seeds 1 to 3) of both test revisions puts ``rst_pix_n``,
       ``rst_reg_n`` and both in every cycle of the start handshake and of the request
       to send the result again, passes
   * - 48
     - ``BUSY`` fell before the start handshake was idle, so a ``START`` written at once
       could meet a handshake still returning.
     - lesser
     - ``BUSY`` covers the handshake until it is idle.
     - ``test=mbist`` (``START`` written again while the first still crosses),
       passes
   * - 49
     - After ``rst_reg_n`` during a test, ``BUSY`` read 0 until the result was sent
       again, and a ``START`` meanwhile was lost.
     - lesser
     - ``BUSY`` reads 1 after ``rst_reg_n`` until the result has been sent again.
     - ``test=mbist`` (``rst_reg_n`` mid-test and after the result), passes
   * - 50
     - The test program ignored a refused commit in its first step.
     - lesser
     - The program clears and checks ``COMMIT_REFUSED``.
     - interface, section Memory test
   * - 51
     - What the result fields read while ``BUSY`` is 1, after a refused start, and after
       ``rst_pix_n`` with no test were not stated.
     - lesser
     - Every judged start clears the result, the fields read 0 while ``BUSY`` is 1, and
       ``rst_pix_n`` clears the result at any time.
     - ``test=mbist``, passes
   * - 52
     - Whether frame control tracks frames while ``ENABLE`` is 0, whether the drain
       includes the output pipeline, and which cycles a start of frame near the
       judgement and the end meets, were not stated.
     - lesser
     - No frame is honoured while ``ENABLE`` is 0. Pixels in the pipeline leave in the
       18 cycles after the judgement, and every start of frame from the judgement
       cycle to the test's end is ignored.
     - ``test=mbist`` (``pix_out_valid`` from the 19th cycle after the judgement,
       first frame after a test), passes
   * - 53
     - The gate that holds ``A_MEN`` low in ``shift`` sits on a register-to-macro path
       that was to keep its timing, and the SRAM's output delay was quoted as 6.4 ns.
     - lesser
     - The gate is on the enable path, which has over 6 ns of setup to spare. The
       compare budget uses 6.6 ns and forbids a compare on ``A_DOUT``.
     - routed timing of both test revisions (run release-1.1), passes
   * - 54
     - The reset lengths were stated for two handshakes, and the cycle count was
       written in both documents.
     - lesser
     - The reset lengths are stated to cover the three handshakes and the request to
       send again. The count stands in the specification alone.
     - ``test=mbist`` (resets of the minimum length), passes

Speed grade 141 MHz
-------------------

The plan of the speed grade was reviewed once before any work on it, and rows 55 to 59
are its findings. Rows 60 to 68 come from a second review of the specification's
section Speed grade 141 MHz, from the requirements and the specification alone, after
the trial and before the release run. Results are those of run release-1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - Vote stage 9 needs about 7.5 ns at the slow corner, against about 6.3 ns that a
       stage has at 7.09 ns, and other stages miss by less.
     - serious
     - A trial at 7.09 ns first. Layout repair at the tighter clock took stage 9 to
       6.25 ns of data delay. An RTL rebalancing met the placed bar but routed worse and
       was not taken.
     - runs place-04 and place-05, and sign-off timing of run release-1.2, passes; the
       placed bar is missed by 3.2 ns before repair
   * - 56
     - The read's slack is about L - 0.74 ns at the Liberty's worst slew and load, so a
       lead floor of 0.6 ns fails, and a shorter register tree shortens the lead.
     - serious
     - Each macro's least lead from the Liberty at its own ``A_CLK`` slew and
       ``A_DOUT`` load, reported after the tree, its repair and the ECO, and a layout
       under it fails. A copy with the period 0.3 ns shorter must fail.
     - own check ``sram-lead`` and sign-off timing of the reads in run release-1.2,
       margins 0.218 to 0.313 ns, passes
   * - 57
     - The synchronized ``rst_pix_n`` reaches its flops about 6.5 ns after the port, a
       recovery path of about 6.8 to 7.0 ns that has no slack at 7.09 ns.
     - serious
     - The trial lists recovery and removal endpoints. The release tree that repair
       builds meets recovery with +1.29 ns, so no second stage or own tree is added.
     - sign-off timing in ``func`` and ``shift`` (run release-1.2) and ``test=resets``
       at 7.09 ns, passes
   * - 58
     - The Liberty's energies give about 42 mW for the four accessed macros alone during
       the memory test at 141 MHz, above the 17.2 mW that sign-off reported at 117.5 MHz.
     - serious
     - Both runs' power and IR measured at 7.09 ns, and the SRAM power worked out from
       the bench's access counts and the Liberty's energies beside sign-off's figure,
       with the one to budget with.
     - power and IR runs of release-1.2 and ``scripts/sram_power.py``, passes
   * - 59
     - A reset length stated in nanoseconds would not follow the faster clock.
     - lesser
     - The lengths stay in cycles of both clocks, 200 ns at the grade's clocks.
     - ``test=resets`` at 7.09 ns with resets of the minimum length, passes
   * - 60
     - At a lead of 0.80 ns the hold of the SRAM inputs at the slow corner is met only
       with wire and hold cells (-0.09 ns without them on ``A_DIN``), and the
       specification named only the read as a bound on the lead.
     - lesser
     - The bound is stated beside the read's, with sign-off's hold check as its cover.
     - sign-off hold at the slow corner in run release-1.2, passes
   * - 61
     - The lead's upper end quoted ``A_DOUT`` at 2.35 ns at the fast corner, the rising
       arc only. It falls after 2.32 ns, 2.20 ns with the early derate.
     - lesser
     - The figure and the derived upper end of about 2.1 ns corrected.
     - specification, section Speed grade 141 MHz
   * - 62
     - The SRAM's minimum pulse width was quoted from the typical view (0.21 ns). The slow
       view gives 0.40 ns.
     - lesser
     - Corrected, against a half period of 3.55 ns.
     - sign-off pulse width check of run release-1.2, passes
   * - 63
     - The lead formula's derate term, read as written, left out the late derate of the
       SRAM's branch and came out 0.04 ns low.
     - lesser
     - The text says that the lead is taken between late arrivals, which holds that
       derate. The flow's minimum equals the timer's slack to under 1 ps.
     - own check ``sram-lead``, passes
   * - 64
     - Three sections gave ``A_DOUT``'s delay differently (6.4 to 6.6 ns, 6.42 to 6.73 ns),
       and the 1.1 ns left for the capture register holds at 8.51 ns only.
     - lesser
     - Rise and fall ranges given once for the grade, and the older figures marked as
       those of 8.51 ns.
     - specification, section Speed grade 141 MHz
   * - 65
     - The first honoured start of frame after ``rst_pix_n`` depends on the clocks'
       ratio, and 24 cycles had not been checked at 7.09 ns and 20 ns.
     - lesser
     - The bench runs the start-of-frame sweep after ``rst_pix_n`` at 7.09 ns. It saw
       the first start honoured 16 cycles after the release. The specification derives
       the bound from the fetch's synchronizers and the crossing bound: edge 18 at
       7.09 ns and edge 17 at 8.51 ns.
     - ``test=resets`` (seeds 1 to 3) at 7.09 ns, starts of frame in cycles 1 to 20, 23
       and 24 after the release, passes; the bound is derived in the specification,
       section Speed grade 141 MHz, and not asserted
   * - 66
     - The IR drop of the grade rests on sign-off's power, which undercounts the SRAMs
       by 17 mW on the workload and 21 mW in the memory test, and VSS was not given.
     - lesser
     - VSS given, and the drop worked out again with every macro topped up to a busy
       macro's power from the counts.
     - ``make sram-power``, run signoff-04: VDD 0.132% and 0.149%, VSS 0.069% and
       0.096%, as before
   * - 67
     - The test program's wait of 176 us for ``BUSY`` would fail a good test below
       117.1 MHz, and the grade may run slower than 141 MHz.
     - lesser
     - The wait is given as 20,487 ``clk_pix`` cycles plus 1 us.
     - interface, section Memory test
   * - 68
     - The grade's register tree is 0.42 ns shorter than ``final_mbist``'s, so its pixel
       outputs change earlier, and a chip timed with ``final_mbist``'s views could miss
       hold.
     - lesser
     - The integration notes tell the chip to time the grade with its own views.
     - integration notes, section Speed grade 141 MHz

Speed grade for tapeout
-----------------------

The plan of release 1.3 (specification, section Speed grade for tapeout) was reviewed
twice: rows 69 to 75 are the findings of the plan's review, and rows 76 to 87 those of a
second review, which worked cases through the written section.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - The spare clusters were planned on a regular grid. A cluster at the pixel band's
       edge reaches a mid-band cell only within 68 um along the band, and whether a
       grid's rows fall inside the 107 um and 111 um tall channels depends on its
       alignment, so cells were left farther than 120 um from every cluster and the
       planned totals were low.
     - serious
     - One row of clusters along the centre line of each standard-cell area, at a pitch
       with (p/2)^2 + w^2 <= 120^2, 135.6 um in the band and about 50 clusters in all.
     - ``check-floorplan``, which measures every cell's distance on the placed layout
       and must fail on a layout with one cluster removed
   * - 70
     - The planned search for place-05's causes would miss the recovery half of its
       failure, which arises in the ECO on the routed layout (119 reset and clear nets
       buffered against crosstalk).
     - serious
     - place-05's netlist laid out again through detailed routing and the ECO, with a
       step report after every step. The ECO leaves the reset release trees out of its
       repair.
     - run record place-06, and sign-off timing in ``func`` and ``shift`` (run record
       signoff-07)
   * - 71
     - A second layout without spare cells was to give the cost of a metal fix, but a
       new layout shifts untouched paths by 0.3 to 1 ns, while a metal fix moves no
       cell and spends the routed slack of the paths it touches.
     - serious
     - A trial on a copy of the routed database, under a sign-off configuration whose
       ``[frozen]`` table keeps the base layers, wires the farthest allowed spare gate
       into the worst path of each pixel stage.
     - run record eco-01 and its sign-off run
   * - 72
     - A plain spare flip-flop wired in by metal is on no scan chain and breaks full
       scan.
     - serious
     - Spare flip-flops are scan flops with reset and every input tied. The stitcher
       skips them by name, each cluster has a clock buffer for a new leaf, and the
       integration notes describe how metal stitches a used flop into a chain.
     - ``scan-sim`` of the grade with the spares present
   * - 73
     - An allow entry for the spares in sign-off's structure check fails when it
       matches nothing.
     - lesser
     - An entry is added only for what the check reports about the spares.
     - sign-off of the grade (run record signoff-07): the check reports nothing, so no
       entry
   * - 74
     - No RTL could meet the placed bar while it counted the 512 SRAM capture
       registers, which stand at -0.395 ns before the tree.
     - lesser
     - The bar leaves them out, and ``sram-lead`` judges them after the tree.
     - placed stage report (run record place-07: missed at -0.703 ns on sharpness stage
       3, listed in ``signoff/pending``) and ``sram-lead`` of the grade
   * - 75
     - One tie-low cell cannot hold a cluster's 33 low inputs under the library's
       fanout limit of 8.
     - lesser
     - Five tie-low cells and one tie-high in each cluster, four tie-low cells in the
       pixel band's clusters.
     - sign-off's electrical check of the grade (run record signoff-07)
   * - 76
     - A metal fix's cost of about 0.3 ns holds only for a strong source and a straight
       route. A ``nand2_1`` source with the spare 120 um away on the diagonal (170 um
       of route each way) costs about 0.66 ns, 0.70 ns with the late derate, which only
       transfer stage 12 of release 1.2 covered, and the SRAM read (+0.218 ns) was not
       counted.
     - serious
     - The cost is given as 0.3 to 0.7 ns. The trial wires the spare NAND2 of the
       cluster farthest within the rule into each stage's worst path, as the router
       routes it, with sign-off's derate, and the SRAM read, line-store write data and
       frame control are among its rows.
     - run record eco-01
   * - 77
     - Nothing kept the revision cells and spares alive. The floorplan step's dead-logic
       removal deletes an unloaded tie cell and unloaded spares, its tie repair replaces
       a wired tie cell by a new one beside its load, and synthesis drops an unloaded
       tie cell.
     - serious
     - The wrapper's cells are kept by synthesis, and the flow marks the revision and
       spare cells as not to be touched before any step can remove them. The revision
       pairs are placed side by side by the flow.
     - synthesized and routed netlists of the grade, and ``check-floorplan`` (run record
       signoff-07)
   * - 78
     - With the repair after global routing skipped, the ECO starts about 0.36 ns short
       on extracted wires in a band that the spares make fuller, and it makes room the
       same way, so band cells could again land across an SRAM row.
     - serious
     - The step report counts the band's registers outside the band and each area's
       rows in use after every step, the ECO included, and the run record gives them.
     - step report of the grade (run records place-06 and signoff-07): 15 registers
       leave the band in the tree's repair and none in the ECO, and the clock leaves
       that they stretch get larger or split buffers
   * - 79
     - The pitch rule covers the middle of a row only. Starting a row at its end and
       stepping at the largest pitch leaves a cell 127.4 um from any cluster where the
       south channel meets the east strip.
     - lesser
     - Each row takes k = ceil(L / p) clusters at a pitch of L / k, the end clusters half
       a pitch from the row's ends.
     - ``check-floorplan``
   * - 80
     - A cluster's cells are 82 um wide in one row, wider than the column gap, and a
       gate of a cluster can lie far beyond its centre.
     - lesser
     - A cluster's cells stand in a compact block of rows, and the spare map gives every
       cell's own place, so a fix can measure to the gate it uses.
     - spare map of the hand-off
   * - 81
     - The rule for wiring in a spare flip-flop was incomplete: its clock buffer's input,
       the full scan enable tree, hold on the new chain link and its reset.
     - lesser
     - The integration notes give all four rules with their figures.
     - integration notes, section Spare cells
   * - 82
     - The pixel band's clusters have no flip-flops, so a band cell's nearest spare
       flip-flop can be over 400 um away, and the registers of stages 2 and 3 stand in
       the band.
     - lesser
     - Kept as planned, since the band is the fullest area. The integration notes give
       the distance from the band to the nearest spare flip-flops.
     - integration notes, section Spare cells
   * - 83
     - The spare flip-flops' clocks are tied low, so the timer reports them as
       unclocked, and the placed and routed netlists hold registers that synthesis does
       not. CI's unconstrained-endpoint check, sign-off's constraint, clock and
       equivalence checks and the scan targets might fail on them.
     - lesser
     - Each check is run on the grade with the spares present, and any entry that one
       needs is written with its reason.
     - CI of the grade and its sign-off report nothing on the spares (run records
       signoff-07 and release-1.3); the hand-off check took the spare flip-flops' clock
       pins as unclocked and now passes them by name (run record release-1.3)
   * - 84
     - The spare distance check was not limited to the grade, and the other revisions
       have no clusters.
     - lesser
     - The check measures the distance for ``final_mbist_141`` only.
     - ``check-floorplan`` of every revision
   * - 85
     - The revision bit wrapper was missing from the grade patch's list of contents.
     - lesser
     - The grade's patch holds the wrapper and the register file's change, so the other
       revisions stay byte for byte.
     - the release checksums of run release-1.3
   * - 86
     - The band was given in core coordinates and place-06's moves in die coordinates,
       the north channel is 111.1 um tall, and place-05's routed setup was given as
       both -1.706 ns and -1.669 ns.
     - lesser
     - Coordinates are die coordinates throughout, and each figure names its source:
       -1.706 ns is sign-off's at 4 threads, -1.669 ns the flow's step report at 8.
     - specification, section Speed grade for tapeout
   * - 87
     - With the reset release nets left out of the ECO's repair, nothing in the flow
       mends a slew, load, fanout or removal miss on them after routing.
     - lesser
     - Sign-off's electrical and timing checks still judge every one of those nets, and
       the ECO report lists them.
     - sign-off of the grade (run record signoff-07)

After release 1.3
-----------------

Two faults were found in the released RTL after release 1.3. The fixes are in every
revision from commit 5e6aea2 on.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 88
     - The stream stops while a set committed with ``ENABLE`` = 1 waits for a start of
       frame, between frames or inside one. The memory test program never sees
       ``COMMIT_PENDING`` fall, a commit of ``ENABLE`` = 0 is refused as pending and a
       start is refused because of the waiting set, so only a reset ends it. Rows 36
       and 41 covered a host whose last commit had been adopted.
     - serious
     - A start refused because of a waiting set with ``ENABLE`` = 1 drops that set, and
       the program's step 1 writes ``START`` once when ``COMMIT_PENDING`` stays 1 for
       100 us.
     - ``test=stalled_commit`` (``test=regs`` then ``stalled_commit`` in ``final_mbist``
       and the grade), both stops, passes, and fails on the RTL before the fix;
       ``test=mbist`` (the dropped set), passes
   * - 89
     - ``rst_pix_n`` asserted while a status request is up. During the reset the send
       stays high, so the test revisions reload the transfer's result, and every
       revision clears its events and frame count, while the register domain's
       synchronized request can still load them within the crossing's delay bound.
       ``DONE`` = 1 with ``FAIL`` = 0, or a ``FRAME_COUNT`` that is neither the last nor
       0, can then be read. Row 45 covered only the result's own reset.
     - serious
     - The transfer's data registers have no reset and load only with a send, and no
       send goes out during the reset or in the first cycle after its release.
     - ``status-transfer`` own check of every revision (``rst_pix_n`` in each cycle of
       a transfer), passes, and fails on the RTL before the fix and on its bad input
