signoff-02: the base revision signed off
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of caa4f8b, with
``build/`` empty: synthesis, the layout to GDS with the ECO stage, the sign-off command
and the own checks, in 19 minutes 41 seconds at 8 threads. It is the first layout with
the crossing fix of f9b5ba9 and the power sources of caa4f8b. The sign-off command
gave SIGNOFF PASS, and every own check passed.

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN PASS 8 chains shift their patterns in exactly their lengths
    RESET-X PASS
    check_gds_layers: no shape on a chip layer
    check_sram_supply: 512 of 512 stubs crossed by a Metal5 strap with a via inside both

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - Setup slack, func, slow (ns)
     - +0.328
     - +0.205
   * - Hold slack, func, fast (ns)
     - +0.054
     - +0.060
   * - Setup slack, shift, slow (ns)
     - +2.119
     - +1.934
   * - Clock latency / skew / port skew (ns)
     - 1.889 / 0.300 / 0.114
     - 1.847 / 0.442 / 0.096
   * - Clock slew (ps)
     - 68.6
     - 71.3
   * - Static IR drop VDD / VSS
     - 0.137% / 0.062% (all TopMetal1 pins)
     - 0.104% / 0.078% (chip strap crossings)
   * - Power on the workload, typical (mW)
     - 42.4
     - 42.4
   * - Cell area without fill (um2)
     - 596,531
     - 605,344
   * - Placed cells
     - 36,279
     - 37,458
   * - Mutants caught, all / control
     - 90% / 90%
     - 90% / 90%
   * - Lines / branches covered
     - 100% / 99.3%
     - 100% / 99.3%

The worst setup path now runs from an SRAM's read data into its capture register, the
path that the plan expected to bind. The worst hold path is an SRAM address register
into the transfer filter's low-pass registers at the fast corner. The same flow gives a
different placement from signoff-01 because the netlist changed in one register.
Global routing left 34 tracks of overflow, with 4 gcell edges short of real tracks at
channel B's mouth on the column gap, and detailed routing resolved them with no
violation.

Not judged by this run: DRC density (the deck's density rules were not run), the
insides of the SRAMs (black boxes to DRC and LVS), the stricter antenna deck of the
kit, glitch power, and the chip's TopMetal2 positions, which are an assumption of the
integration notes. runs/signoff.csv holds the recorded figures of this run.

Mutant survivors
----------------

The bench of caa4f8b let five of the drawn mutants through. Survivor 104 (an early start
of frame in the drain restarting the drain) got a test in 9442d95, which catches it. For
the other four we found no input within the specification that shows them:

* 12, the reset synchronizer of one line store bypassed. That store leaves reset two
  clock edges early, while its read and write enables come from registers still in
  reset, so only an idle address register differs.
* 16, ``frame_events`` never reset. Every input of it is gated by the input register's
  valid flag, which the reset clears, so it is 0 from the first edge of any reset,
  and its only reader is held in the same reset for at least 24 cycles.
* 18, the row index saturating at 5 instead of 4. Every use of it (``>= 2``, ``!= 0``,
  ``== 2`` and the window's min(4 - r, row)) gives the same result for 5 as for 4.
* 108, ``FRAME_COUNT`` loaded while no status transfer arrives. The new count shows one
  ``clk_reg`` cycle earlier than the flags of the same transfer and is the same after
  that. The specification bounds the count's delay, not its exact cycle.
