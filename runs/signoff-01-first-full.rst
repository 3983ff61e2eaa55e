signoff-01: first whole sign-off run of the base
================================================

The sign-off command ran in full on the layout of route-04 (RTL and flow of d2eaef7
with the layout scripts later committed as 6839a05). Every function, timing and layout
check passed, and so did DRC and LVS, on the first whole run. Three checks failed:

.. code-block:: text

    FAIL  structure  unread_input: 10 unread inputs not listed under [[allow]]:
          reg_wdata[21], reg_wdata[22], reg_wdata[23], reg_wdata[25], reg_wdata[26] and 5 more
    FAIL  crossings  unlisted/func: 111 crossings with no [[crossing]] entry
    ERROR record     runs/signoff.csv has no row for cac

The unread bits are data bits that no register field uses, and the configuration now
lists them with that reason. The crossings were listed by scheme: the five handshake
levels as synchronizers, the two resets, and the held set and the status transfer as
qualified data. That showed one real fault: ``u_cfg_sync.offered_enable`` copied the
held set's ``ENABLE`` in every pixel cycle, with no enable from a synchronizer, so it
could go metastable whenever software changed the held set's source. It is now loaded
only under the synchronized offer (f9b5ba9). That needs a new layout, which signoff-02
judges. The record is written by a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
   * - Setup slack, func, slow (ns)
     - +0.328
   * - Hold slack, func, fast (ns)
     - +0.054
   * - Setup slack, shift, slow (ns)
     - +2.119
   * - Clock latency / skew / port skew (ns)
     - 1.889 / 0.300 / 0.114
   * - Clock slew (ps)
     - 68.6
   * - Router violations, DRC markers
     - 0, 0
   * - Power on the workload, typical (mW)
     - 42.4
   * - Static IR drop VDD / VSS
     - 0.137% / 0.062%
   * - Cell area without fill (um2)
     - 596,531
   * - Placed cells
     - 36,279

The IR figures of this run fed the grid over every TopMetal1 pin. With the sources
at the assumed crossings of the chip's TopMetal2 straps (caa4f8b), the same layout
gave 0.141% on VDD and 0.065% on VSS. The DRC run checked the kit's rules without
density, and the SRAMs are black boxes to DRC and LVS.
