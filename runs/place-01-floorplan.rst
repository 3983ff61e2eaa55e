place-01: first placement on the planned floorplan
==================================================

The synthesized netlist at width 3 (27,228 cells) went through the floorplan, scan
swap, power grid, pin placement, global placement, scan stitching and the flow's
placement repair, at 4 threads. The core was sized from the scan-inserted cell area
(517,128 um2) at 50% and 1.6:1, which gave a core of 1893.12 by 1183.14 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After placement repair
   * - Setup WNS, slow corner (ns)
     - -0.32
     - +0.10
   * - Setup TNS (ns)
     - -0.69
     - 0.00
   * - Hold WNS, fast corner (ns)
     - -0.74
     - -0.70
   * - Cell area (um2)
     -
     - 563,772

The floorplan measures: west corridor 100.7 um, column gap 70.4 um, channels 110 um,
pixel band 197.8 um and an east strip of 154.2 um. Utilization as the plan defines it
is 49.77%. The floorplan check passes, and fails as it should when the corridor is
narrowed to 60 um (``FAIL west corridor 60.00 um is under 80 um``).

Before repair the worst setup paths were weak drivers on long wires, which repair
buffered. After repair the worst path runs from the frame control's pair entry
register to a write-data register of store 3, a select with a high fanout. The hold
misses are all on SRAM inputs, as the plan expected: a trial hold repair (not part of
this run) needed 1,105 delay buffers, against the plan's budget of about 1,150.

A global route estimate overflows 10,575 tracks (1.1%), in channels A and B and at the
mouth of the column gap, with 2.7% of the die above full and 126% at the worst spot. Soft
blockages in the corridor had cut an earlier trial's overflow from 4,305 to 1,170
tracks, and a wider gap only moved the overflow into the channels. This must be cleared
before detailed routing.

Not done in this run: clock tree, routing, IR drop at the chip's sources. The
``scan_en`` net was buffered by repair as a chain of 980 buffers in 32 levels, which is
not the balanced tree the plan wants.
