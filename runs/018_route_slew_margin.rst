Slew margin in routing repair
=============================

This run is ``make signoff`` in a clean clone of d509ebf with an empty build
folder. It tried the fix for the slew misses of run 017: the repair on
global-route wires now works to 80% of the Liberty slew limit and 85% of
the capacitance limit (``route_slew_margin`` and ``route_cap_margin`` in
``flow/barcoo_rsd/config.tcl``), since the extracted wire of the long
syndrome net ran 11% over its global-route estimate.

Flow
----

Synthesis, placement, duplication and the clock tree gave the same stage
timing as run 017 (47.0 ps setup at SS and 4.3 ps hold at FF after
placement, 16.6 ps and 9.8 ps after the tree). The repair after global
routing found the long nets under the tighter limit::

   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 7 nets.

Detailed routing ended clean after five passes (12,366 markers after the
first). On the extracted wires the ECO stage found nothing to repair, and
kept the routed database::

   Extracted: setup 42.5 ps, hold 5.0 ps, 0 slew and 0 capacitance violations
   No ECO needed

Sign-off
--------

``SIGNOFF FAIL`` with 26 checks passed. No pin is over the slew limit at
any corner, so the pending slew row no longer matched a miss::

   FAIL  electrical   13 of 14 items passed, 286 s
           fail pending/slew/*: nothing fails under the pending row barcoo_rsd:electrical:slew/*: remove the row
   OPEN  record       0 of 1 items passed, 0 s

The row was removed (dfe071f). Setup at SS is 42.6 ps and hold at FF
5.0 ps in both modes; DRC, LVS, equivalence, gate simulation and the
project's own checks pass. The static drop stayed at 2.98% of the supply
(VDD) and 2.96% (VSS), 0.02 points under the limit, which run 019 takes
up. The clone had no locked limits beside it, so the lock check did not
compare them (``N/A``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - This run
   * - standard cells (no fill, decap or tap)
     - 59,763
     - 59,770
   * - cell area (um2)
     - 8,271.4
     - 8,274.1
   * - SS setup WNS, extracted (ps)
     - 46.4
     - 42.6
   * - FF hold WNS, extracted (ps)
     - 4.5
     - 5.0
   * - pins over the slew limit at FF
     - 48
     - 0
   * - power at the workload (mW)
     - 45.9
     - 45.9
   * - IR drop
     - 2.98%
     - 2.98%
   * - judged DRC markers
     - 0
     - 0
