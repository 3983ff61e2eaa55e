place-03: first layout of the test revisions
============================================

The trial netlists of syn-03 went through the released flow, unchanged apart from two
fixes below, to the routed and filled layout of each test revision, and the sign-off
command then ran its logic, layout, timing and deck checks on them (all but the
function checks, power and IR, whose bench run was not ready).

The first run of base_mbist stopped in the clock tree stage with ODB-0370: the tree
builder of ``scan_en`` had put the inverter of its inverted branch on the port's net
beside the root buffer, the port-buffer step then found two loads on the port and tried
to move the kept root behind a new buffer. The inverted branch is new: each macro's
``A_MEN`` is now held low by ``scan_en``, and synthesis takes the enable inverted for
two gates. The inverter is now a load of the main tree, so the port drives the root
alone. With no inverted pins the tree is built as before.

The second run reached GDS, but sign-off's electrical check failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_in_valid

Timing repair before routing had taken out the buffer of ``pix_in_valid`` and driven the
input clock gate from the port. The ECO stage now gives such an input a buffer at its
pin before its repairs. It counts buffers, inverters and delay cells as the port's
buffer and leaves antenna diodes on the port's net. A first version also counted the
diodes as logic, and buffered 6 to 12 inputs of every revision, release 1.0's too. The
released layouts then came out byte for byte as in run release-1.0 again, with
``ECO: 0 bare inputs buffered`` in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - base_mbist
     - final_mbist
   * - utilization, floorplan check
     - 53.12%
     - 56.64%
   * - global route at the end
     - no overflow
     - no overflow
   * - setup slack, func, slow (sign-off)
     - +1.085 ns
     - +0.171 ns
   * - hold slack, fast (sign-off)
     - +0.084 ns
     - +0.082 ns
   * - SRAM clock lead over the capture registers, after the ECO
     - 1.02 to 1.11 ns (base 0.91 to 1.02)
     - 1.22 to 1.37 ns (final 1.14 to 1.25)
   * - placed cells
     - 38,081
     - 40,264
   * - DRC, LVS, routing, antennas, frozen pins and outline
     - clean
     - clean

final_mbist's worst setup path is the final revision's vote stage 9, from
``u_sharpness.g_channel[0].score_8[1]`` to ``u_vote.candidate[1][0]``, at +0.171 ns
against +0.995 ns in the released final revision. The path is the same logic, placed
among 1,700 more cells. It meets the period, so nothing was changed for it.
