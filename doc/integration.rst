Integration notes
=================

These notes are for the team that places ``cac`` in the camera-control SoC. The block
is one flat hard macro with eight SRAMs inside. Its ports and registers are given in
the interface document (Adelboden-CAC interface).

Delay matching
--------------

The corrected pixel (y, x) leaves ``LATENCY`` = 19 cycles after the last pixel of its
window, input pixel (y + 2, x + 1), since ``WINDOW_WIDTH`` is 3. The bypass and metadata
paths of the ISP must be delayed to this rule, not to a fixed count from the same input
pixel:

* Inside a line, output column x follows input column x + 1 by 19 cycles, so a path that
  carries per-pixel metadata must be delayed by 19 cycles and 1 column.
* The last output pixel of a line follows the input's ``pix_in_eol`` pixel by 20 cycles.
  No output pixel leaves later than 20 cycles after the last real input pixel of its
  window.
* The last two output rows come from the two virtual lines that the block generates
  after the frame's last line (specification, section Frame timing). Their timing
  follows the measured line period.
* Output row 0 needs input row 2, so the output frame starts two lines after the input
  frame.

The count is frozen for both revisions, so the delay matching does not change with the
final RTL drop.

Blanking
--------

The source must leave at least 8 idle cycles between lines. The next start of frame may
come two line periods plus 21 cycles after the last line's last pixel at the earliest
(specification, section Blanking and frame order). At 1920 by 1080 and 50 frames per second with a
117.5 MHz clock, a frame has 2,350,000 cycles, so 1,085 line periods of 2,165 cycles
leave 245 idle cycles per line and five lines of vertical blanking.

Clocks and resets
-----------------

``clk_pix`` runs at 117.5 MHz and ``clk_reg`` at 50 MHz. They are asynchronous and may
come from unrelated sources. Each reset is asynchronous and clears its own domain only.
Both must be held for at least 200 ns with both clocks running. In scan test
``test_mode`` = 1 bypasses the reset synchronizers, and ``scan_en`` = 1 opens every
clock gate.

Power
-----

The block's grid uses Metal1 rails, Metal5 and TopMetal1. TopMetal2 belongs to the chip
and the block draws nothing on it. The TopMetal1 straps run north to south, 1.64 um
wide at a pitch of 30.24 um, alternating VDD and VSS. We assume that the chip's
TopMetal2 straps run east to west across the block, one VDD and one VSS strap in every
150 um, the first VDD strap 75 um above the die's south edge and each VSS strap 75 um
above a VDD strap, and that they feed our straps through vias where they cross. The
static IR drop is checked with those crossings as the only sources
(``signoff/power_sources.toml``, written by ``scripts/power_sources.py``), so the 3%
budget holds only if the chip's straps lie at least that densely. The budget is the
block's alone. The chip's own drop down to its TopMetal2 comes on top of it.
