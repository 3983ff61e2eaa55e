route-03: wire corners, port buffers and the final layout
=========================================================

route-01 left three sign-off failures: setup at the slow corner, one buffer over its
capacitance limit, and four scan ports without a buffer. route-02 added a setup margin
of 0.2 ns, cap and slew margins of 10% and the port buffers. The flow then reported
+0.20 ns after the ECO, while sign-off found -0.227 ns on a window to low-pass path,
where every long net was 7 to 8% slower in sign-off's timing.

The cause is the wire corner. Sign-off times the slow corner at 1.12 times the kit's
nominal wire capacitance and the fast corner at 0.88 times, and the flow used the
nominal values at both. ``rc_corners.tcl`` now sets the platform's per-layer values
scaled by corner for every estimate, and the ECO reads the extracted SPEF scaled the
same way for each corner. Both scale resistance as well, which sign-off leaves nominal,
so the flow is a little pessimistic on long wires at the slow corner. The setup margin
went back to 0.1 ns. The scan enable tree has been dont_touch since route-02. route-03
passed sign-off's slack, electrical and clocks checks. route-04 is the same flow rerun
from global placement, and its layout is the one that the full sign-off judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-03
     - route-04
   * - Setup WNS after the ECO, flow (ns)
     - +0.20
     - +0.17
     - +0.30
   * - Setup WNS, sign-off func slow (ns)
     - -0.227
     - +0.250
     - +0.328
   * - Hold WNS, sign-off func fast (ns)
     - +0.088
     - +0.052
     - +0.054
   * - Global route overflow (tracks)
     - 22
     - 22
     - 52
   * - Router violations
     - 0
     - 0
     - 0
   * - Hold cells in all / at SRAM inputs
     - 1,040 / 488
     - 1,063 / 792
     - 953 / 692
   * - Cell area without fill (um2)
     - 591,652
     - 600,010
     - 596,531

Report lines of route-04::

    cts   Created 1188 clock buffers. Path depth 6 - 14
          Latency 1104.6 - 1968.6 ps, skew 864.0 ps, largest slew at a register 99.3 ps
    grt   Overflow: 52 tracks on 42 gcell edges, 0 edges short of tracks.
    drt   Number of violations = 0.
    eco   routed: worst slack max 0.30, min 0.08; after the ECO: 0.30, 0.09

The latency spread in the tree report includes the SRAM clock pins, which the tree puts
about 1.5 ns ahead of the registers: in route-04 the SRAM pins see 0.37 ns at the slow
corner, the registers 1.02 to 2.04 ns with a mean of 1.86 ns, and ``clk_reg`` 0.79 to
0.82 ns. Among the registers on port paths the largest distance from the mean arrival
was 120 ps at the slow corner. Of the 576 timed SRAM inputs, 413 have one to three hold
cells in front of them.

The flow's own capacitance report lists all 480 SRAM read-data pins as over a limit of
0.00 pF: the SRAM's Liberty gives 6.4e-14 in a file whose unit is the picofarad.
Sign-off's electrical check passes these pins, so the flow's count of capacitance
violations is no measure of the layout.

The full sign-off of route-04 passed 27 checks, among them slack, electrical, clocks,
routing (0 violations), antenna, DRC with the extra rules (density not checked), LVS
with the SRAMs as black boxes, grid, IR and power::

    figures: setup_slack_ns=0.32784 hold_slack_ns=0.054111 clock_latency_ns=1.889
             clock_skew_ns=0.300 port_skew_ns=0.114 clock_slew_ps=68.6 power_mw=42.40
             ir_drop_pct=0.137 cell_area_um2=596531 wire_length_um=2.654e+06

Three checks failed outside the layout: ``structure`` (ten unused ``reg_wdata`` inputs
not listed under ``[[allow]]``), ``crossings`` (111 crossings without a ``[[crossing]]``
entry) and ``record`` (no row in runs/signoff.csv). The IR figure is fed over every
TopMetal1 pin, since the configuration names no sources at the chip's TopMetal2 straps,
so it is optimistic.
