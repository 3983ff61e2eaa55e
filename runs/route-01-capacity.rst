route-01: global routing capacity and the first routed layout
=============================================================

On the clock-tree database of cts-01, a global route with the placement's layer
adjustments (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15) overflowed by 13,676
tracks, 3.2% of the die above full. The map shows three places: north-south through the
column gap beside the two inner SRAM rows (about 2,500 tracks on each side), the same in
the west corridor, and east-west in channels A and B near the gap's mouths. The nets in
the gap are mostly window registers in the pixel band driving sharpness logic that the
placer spread into the channels. The placer counts the short distance across an SRAM
row, while the route must go round through the gap.

Raising the placement density to 0.75 or 0.85 left the overflow at 4,600 to 5,200
tracks, so the cause is the layers' reserve, not the cell spread. The gap and the
corridor have no pins to reach, so ``route_setup.tcl`` gives them all of Metal2 and
Metal4 and keeps the reserve (0.25 and 0.05) only over the SRAM columns and the east
part. Metal3 drops to 0.15 and Metal5 to 0. A region cut applies to every gcell that it
touches, so the regions stop two gcells short of the gap.

Antenna diodes at the SRAMs first went on all 2,256 signal inputs. The resizer then
buffered the tie nets of the BIST and mask pins with 1,680 buffers, so tied inputs get
none now: 576 diodes at the timed inputs and 480 at the gates behind the read data.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow (tracks)
     - Worst place
   * - Placement's adjustments
     - 13,676
     - column gap, 133% of capacity
   * - Lower adjustments on all layers
     - 2,263
     - column gap
   * - Full Metal2 and Metal4 in gap and corridor
     - 21
     - channel B at the gap, under 2 tracks an edge

The remaining overflow is against the reserve, with no gcell edge short of real tracks,
so detailed routing was started. It finished in 11 s with no violation, and one antenna
violation was cured by the router. After the finish stage the setup WNS was -0.15 ns
(2 endpoints), which the ECO repaired to +0.07 ns. Sign-off's own view of that layout
disagreed::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.13572 ns, u_window.g_row[2].g_column[0].pixel[10]
          to u_sharpness.g_channel[1].activity_3[4][10]; 6 of 10251 endpoints miss, by 0.3968 ns in all
    FAIL  electrical  capacitance: max_cap10768/X 315.2 fF (at most 300)
          port_buffers: scan_in[3], scan_out[1], scan_out[4], scan_out[5]
    PASS  clocks  16 of 16

The first ECO try padded hold with the flow's 0.1 ns margin and added 1,327 buffers for
73 endpoints that already met hold; the ECO now pads below 50 ps only. route-03 takes up
the sign-off failures. Not checked: DRC and LVS of this layout.
