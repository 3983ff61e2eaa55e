place-04: trial of the speed grade at 7.09 ns
============================================

``final_mbist``'s RTL, unchanged but for the ID register's revision value, went through
synthesis and the released layout flow with the pixel clock at 7.09 ns and the crossing
bound at 7.0 ns (``constraints/flow_141.sdc``), at commit 0a8bb4d. Synthesis gave 31,095
cells, 30,380 of them logic, against 30,357 logic cells at 8.51 ns, and estimated the
clock missed by 0.02 ns on an SRAM read. The layout reached GDS in under two minutes,
and sign-off's timing and electrical checks then ran on it.

After global placement, before any timing repair and with ideal clocks, 730 of 11,320
endpoints failed at the slow corner. The stage report (``make -f flow/flow.mk stages``)
groups them by unit and by the clock gate in front of them, and the "delay" column is the
worst path's data delay from the launching clock pin (ns)::

    unit           stage          check     points  fail   slack   delay  from
    u_line_buffer  u_write_gate   setup        512   132  -3.223   9.167  u_line_buffer.g_age[0].store[3]
    u_window       stage 2        setup        450    48  -0.608   6.705  u_frame_ctrl.pair_entry[1]
    u_line_buffer  u_capture_gate setup        512   512  -0.395   0.135  the SRAM's A_DOUT
    u_sharpness    stage 4        setup        124     1  -0.328   5.317  u_sharpness.g_channel[2].activity_3[0][0]
    u_frame_ctrl   ungated        setup         88     1  -0.323   6.488  u_frame_ctrl.row_index[0]
    u_sharpness    stage 3        setup        358    30  -0.288   6.370
    u_vote         stage 9        setup         56     4  -0.077   6.210  u_sharpness.g_channel[0].score_8[0]
    u_line_buffer  u_even_gate    recovery      30     1  -0.041   6.761  rst_pix_n
    u_window       ungated        setup          4     1  -0.011   5.904  u_frame_ctrl.row_index[2]

The write-data path is a placement artefact rather than logic depth: an ``o21ai_1`` drives
0.16 pF across the bank (1.9 ns) and two inverters follow it at 1.7 ns each. The capture
registers fail by construction before the tree, since only the SRAM branch's lead lets
the read meet the period. Every other group had at least +0.33 ns. Recovery failed on one
endpoint by 41 ps, with the release at 6.76 ns on an unbuffered net.

The flow's repair after the clock tree took the worst setup slack from -3.34 ns to
+0.16 ns in 7 seconds, and the routed layout after the ECO met sign-off's timing in every
mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run place-04)
     - Value
   * - setup, func, slow
     - +0.216 ns, SRAM read of store 0, high macro, to ``captured_q[61]``
   * - hold, fast
     - +0.069 ns
   * - recovery, func, slow
     - +1.290 ns, ``u_pix_reset.synced`` to a read buffer word
   * - removal, func, fast
     - +0.270 ns
   * - recovery, shift, slow (``rst_pix_n`` bounded to 7.0 ns)
     - +1.137 ns
   * - SRAM lead over the capture registers after repair, after the ECO
     - 0.705 to 0.807 ns, 0.800 to 0.896 ns
   * - power on the workload, on the memory test (typical corner)
     - 53.19 mW, 40.96 mW
   * - IR drop VDD and VSS, workload and memory test
     - 0.132% and 0.069%, 0.149% and 0.096%

Each stage's slack on the routed layout against ``final_mbist``'s at 8.51 ns (run
release-1.1.1's layout, ``make -f flow/flow.mk stages-final``), with the data delay of
its worst path (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - final_mbist slack, delay
     - grade trial slack, delay
   * - vote stage 9
     - +0.085, 7.615
     - +0.226, 6.249
   * - sharpness stage 3
     - +0.738, 7.031
     - +0.171, 6.208
   * - sharpness stage 8
     - +0.434, 7.448
     - +0.549, 5.872
   * - sharpness stage 7
     - +0.972, 6.917
     - +0.364, 6.001
   * - SRAM read (capture)
     - +1.931, 7.012
     - +0.218, 6.934
   * - frame control, ungated
     - +1.542, 6.047
     - +0.379, 6.027
   * - line buffer write data
     - +0.951, 6.574
     - +0.477, 5.677
   * - desaturation stage 16
     - +1.405, 6.330
     - +0.494, 5.863
   * - window stage 2
     - +1.235, 6.478
     - +0.513, 5.871

So the plan's view of the period held, with vote stage 9 at 7.6 ns of data delay in
``final_mbist``, but the flow's repair at the tighter clock found the 1.3 ns itself, by
sizing and buffering. The plan's expected failures of the SRAM read and of the reset's
recovery did not appear: the tree came out 0.4 ns shorter than ``final_mbist``'s (the
capture registers at 1.6 against 2.1 ns), which shrank the SRAM lead to 0.80 ns, still
0.22 ns over the least that the reads need, and repair buffered the release net.

What this run does not settle is margin. Before repair the placed design misses the
period by 3.2 ns, far outside the 5% that the base met before routing, and on the
routed layout four stages and the SRAM read lie within 0.23 ns of failing. Both are the
subject of the RTL rebalancing that follows (run record place-05).

Not run here: the function checks, DRC, LVS and the rest of sign-off on this layout.
