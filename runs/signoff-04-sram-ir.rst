signoff-04: the speed grade's IR drop with the SRAMs' counted current
=====================================================================

Sign-off's power analysis weights each access energy at an SRAM's clock pin by the
product of the enables' static probabilities, so in run release-1.2 the grade's static
IR drop rested on 7.7 mW for the eight macros on the workload and 20.7 mW in the memory
test, where the bench's access counts and the Liberty's energies give 24.7 mW and
42.0 mW. This run works the drop out again with the counted current.

``make sram-power REVISION=final_mbist_141`` ran at commit ad33030 on run release-1.2's
build, whose routed DEF matches the release. ``scripts/sram_power.py`` writes a
configuration that includes the grade's and adds ``power.macro_mw`` to every macro, and
sign-off's power and IR checks then run on it for each of the two bench runs:

* Workload: the eight macros share the accesses, so each is topped up from sign-off's
  mean of 0.961 mW to 3.094 mW, 2.132 mW more.
* Memory test: four macros are busy at a time, one access a cycle each, 10.50 mW per
  busy macro. Every macro gets 7.914 mW more, as if all eight were busy, which bounds
  the drop of either group. The run's total of 104.3 mW is therefore not the block's
  power.

.. list-table::
   :header-rows: 1

   * - Figure (typical corner)
     - release-1.2
     - with the counted SRAM current
   * - workload: power, VDD, VSS
     - 53.19 mW, 0.132%, 0.069%
     - 70.25 mW, 0.132%, 0.069%
   * - memory test: power, VDD, VSS
     - 40.96 mW, 0.149%, 0.096%
     - 104.26 mW (bound), 0.149%, 0.096%
   * - memory test: mean VDD drop, worst VDD drop at a macro pin
     - 0.091 mV, 0.710 mV
     - 0.102 mV, 0.731 mV

The worst drop did not move on either rail in either run. It lies at standard cells in
the pixel band, a clock buffer at (954, 415) on VDD, away from the macros, whose current
enters the Metal5 straps of their macro grids. The added current shows in the mean drop and at the macro pins, read
from sign-off's voltage tables (``ir/VDD.voltage.csv``), and stays far within 3% per
rail::

    PASS  ir           2 of 2 items passed, 663 s
    drop/VDD: 0.14867 % (at most 3), 1.78 mV at clkbuf_0__00570_ (954.221, 415.376)
    drop/VSS: 0.095917 % (at most 3), 1.15 mV at load_slew9452 (907.023, 419.885)

A first try gave the top-up through a configuration variable, which sign-off takes as
text: its power and IR checks failed with "power.macro_mw: RM_IHPSG13_1P_512x64_c2_bm_bist
must be a macro of the layout, with a power above zero". The script now writes the value
as a number into a configuration of its own.

Not covered: the drop is static, at the typical corner as in sign-off. The top-up is one
figure for each macro, since the kit gives no current per supply pin, and the count
figures take the Liberty's energy of a read and a write as they stand.
