place-02: pixel band, SRAM clock branch and metal fill
=======================================================

The base layout reached detailed routing with 34 tracks of global-route overflow, 4 gcell
edges short of real tracks at the mouth of channel B, where it meets the column gap. We
coloured the placed cells by the register group that their outputs feed. Nearly half of
sharpness lanes 0 and 2, low-pass 2 and some window rows stood in channels A and B, and
the gap carried the lanes' reads of the window round the SRAM rows. The capture
registers had left the SRAM pins too: half of them stood more than 480 um along the
channel from their read-data pin, pulled towards the window. The SRAM read, the tightest
path of the base, carried that wire.

``place_regions.tcl`` now groups the cells before global placement and
``global_place_post.tcl`` lifts the regions again after it, so that repair and clock
buffers go where they are needed. A gate joins a group when every register that its
output reaches matches the group's names. The window, the three sharpness lanes and the
low-pass filters stay in the pixel band between the SRAM row pairs, which ends at the
bank's east edge. The placer keeps every other cell out of a region, so the east part is
left to the vote and the transfer filter. A band over the whole core width left the
final revision with 98 tracks of overflow in the east part, because the vote and the
transfer filter were cut apart there. Each SRAM's capture, address and write-data
registers and its tie cells stay in a strip in front of its pins, deep enough for the
halo and its cells at half density (37 to 38 um). The channels' middles take the read
entries and the rest of the line buffer.

The SRAMs had been clocked about 1 ns ahead of their capture registers because the tree
builder chose so. ``sram_clock.tcl`` now takes the eight SRAM clock pins off the clock
net before the tree is built and hangs them on a branch of their own from the
``clk_pix`` port afterwards. The branch has three levels of two: a leaf between the two
SRAMs that face each other across a channel, a buffer for each column and a root in the
middle of the bank. The register tree has 8 to 11 levels and a clock gate in front of
the capture registers. The branch is dont_touch, and the stage logs print the SRAM and
capture-register arrivals, the lead and the slew at the SRAM pins::

    SRAM clock: after the ECO, SRAM lead over its capture registers 0.907 to 1.016 ns, slew at the SRAMs 0.066 ns at most

The finish stage no longer fills. The ECO fills Metal1 to Metal5 after its own routing,
with the kit's fill rules less the TopMetal1 and TopMetal2 entries, over the whole die.
It then removes every fill shape within 1 um of an SRAM, because the SRAM abstract has
no Metal5 and the fill would otherwise cover the arrays. The fill is in the final DEF
(FILLS) and in the GDS on datatype 22. A first try over the core only left Metal1 at
34.7% and Metal4 at 34.2%, and three Metal2 windows in the east at 24.5 to 24.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - This run
     - Final revision
   * - Global route, gcell edges over capacity (main route / before detailed routing)
     - 33 (4 short) / 51
     - 0 / 0
     - 0 / 2 (none short)
   * - Setup WNS at global route, before / after repair (ns)
     - -0.404 / +0.559
     - -0.193 / +0.248
     - +0.053 / +0.736
   * - Setup WNS after the ECO, flow (ns)
     - +0.22
     - +0.76
     - +0.86
   * - Setup WNS, sign-off func slow (ns)
     - +0.205 (SRAM read)
     - +0.882 (window to sharpness)
     - +0.954 (sharpness stage 3 to 4)
   * - Hold WNS, sign-off func fast (ns)
     - +0.060
     - +0.082
     - +0.069
   * - SRAM lead over capture registers, slow corner (ns)
     - 0.78 to 0.99
     - 0.91 to 1.02
     - 0.92 to 1.10
   * - Clock slew at the SRAM pins, slow corner (ns)
     - 0.081
     - 0.066
     - 0.072
   * - Capture registers over 200 um from their pin (of 480)
     - 309
     - 22
     - 4
   * - Timed SRAM inputs with 1 / 2 / 3 hold cells (of 576)
     - 158 / 341 / 5
     - 259 / 262 / 1
     - 169 / 324 / 8
   * - Metal fill, Metal1 to Metal5 (% of the die)
     - none
     - 3.6, 4.3, 4.7, 7.2, 6.2
     - 3.6, 3.9, 4.4, 7.1, 6.4

The base column is the signed-off scripts run again on the same netlist in a work folder
of its own. The final revision was laid out with the same scripts and settings. Detailed
routing and the ECO's routing ended with no violation in all three.

Sign-off's DRC with the density rules (drc and routing only) found no fault outside
the density rules. Global density on the whole die, with fill (Metal1 and Metal4 pass):

.. list-table::
   :header-rows: 1

   * - Rule
     - Layer
     - Density
     - Limit
   * - AFil.g
     - Activ
     - 33.1%
     - at least 35%
   * - M1.j
     - Metal1
     - 35.9%
     - at least 35%
   * - M2.j
     - Metal2
     - 28.0%
     - at least 35%
   * - M3.j
     - Metal3
     - 33.7%
     - at least 35%
   * - M4.j
     - Metal4
     - 36.0%
     - at least 35%
   * - M5.j
     - Metal5
     - 30.5%
     - at least 35%
   * - TM1.c
     - TopMetal1
     - 10.5%
     - at least 25%
   * - TM2.c
     - TopMetal2
     - 0.0%
     - at least 25%

No window breaks the local rules (MnFil.h, at least 25% in every 800 by 800 um window,
and MnFil.k) and no layer is over its maximum. Metal2, Metal3 and Metal5 stay under the
global minimum of 35%, by 7.0, 1.3 and 4.5 points. The SRAMs are 52% of the die and take
no fill, and between the routed wires of the cell area the kit's fill shapes (2 by 5 um,
1 um from any other shape) find little room, most of all on Metal2, which carries the
pin access. Metal5 fill over the SRAMs would add about 330,000 um2 (14% of the die) and
lift Metal5 over its minimum, but the SRAMs are kept free of fill. Activ, TopMetal1 and
TopMetal2 get no fill in this block: the chip fills its top metals with its grid, and
Activ and GatPoly fill is not part of this flow.

The global route moves with small changes. With buffers one size smaller in the SRAM
branch, the same placement gave 2 gcell edges over capacity and +0.03 ns before repair.
A trial that gave the gap Metal3 without its reserve, beside Metal2 and Metal4, raised
the overflow to 435 tracks at the region edges and was dropped. Not checked here: LVS,
antenna and the other sign-off checks of these layouts, the density of the final
revision, and either revision with another seed.
