Placement with pins along M4
============================

Routing on a development copy (see the routing record) found no access point
on any west or east stream pin, because the floorplan laid every pin
0.024 um wide and 0.4 um tall, across the horizontal M4 tracks::

   [ERROR DRT-0074] No access point for PIN/in_hard[13].

The floorplan now lays the west and east pins along M4 (0.4 x 0.024 um) and
the north and south pins along M5 as before. This is the CI run of commit
ddcfa2b from a clean clone, with 8 threads for every OpenROAD stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run
   * - standard cells after placement
     - 57,562
     - 57,551
   * - WNS at SS after global placement (ps)
     - -9.3
     - -5.6
   * - WNS at SS after placement (ps)
     - 4.2
     - 0.8
   * - hold WNS at FF after placement (ps)
     - 4.2
     - 5.0
   * - SLVT share
     - 16.6%
     - 16.6%
   * - design area after placement (um2)
     - 9,436
     - 9,437

::

   Timing of 4_place
     SS  setup wns      0.8 tns        0.0  hold wns     15.9
     FF  setup wns    143.3 tns        0.0  hold wns      5.0

   start -> end                         endpoints    worst  depth
   top -> u_output                             44      0.8      9
   top -> u_regs                               11     32.8     15

The pin shapes moved the placement a little, and the worst path is again the
core reset into the output stage, now with 0.8 ps. The floorplan check passed
all its items, with 62, 42, 100 and 27 pins on the west, east, south and north
edges. The margin on ``rst_n`` is the smallest in the block and will have to
grow before the clock tree and routing.
