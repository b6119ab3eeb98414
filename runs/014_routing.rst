Stream pins and the clock rule in routing
=========================================

The routing stage (``flow/route.tcl``) routes signals on M2 to M7 and clock
nets on M4 to M7, repairs timing with global-route parasitics, routes in
detail and stops on any overflow or violation. Its first runs were on the
tree of run 013 (run A) and stopped twice before the block routed clean.

Stream pins without access
--------------------------

The detailed router's pin access found no access point on any of the 104
stream pins at the west and east edges::

   [ERROR DRT-0074] No access point for PIN/in_hard[13].
   [ERROR DRT-0074] No access point for PIN/out_winner[1].
   Error: route_grt.tcl, 45 DRT-0074

The floorplan places every pin with ``-pin_size {0.024 0.4}``. That suits
the north and south pins on M5, which runs vertically, but on M4, which
runs horizontally, it gives a pin 0.024 um long across 0.4 um of tracks,
which no M4 wire can enter. Pins placed again on a copy of the database
with ``-pin_size {0.4 0.024}`` at the same centres, which lie on M4 tracks,
routed without a violation. Every routed run used such a copy, and the
floorplan now lays the west and east pins that way (run 012).

Clock rule on rectangle-only layers
-----------------------------------

The clock nets above the leaves (79 nets) first got a rule of 0.048 um
width and spacing on every layer. Detailed routing then converged slowly
and stalled on ``Rect Only`` markers on M4 and M5, with some on M2::

   [INFO DRT-0199]   Number of violations = 190.
   Viol/Layer          M4     M5
   Metal Spacing       18      1
   Rect Only          108     48

M2 to M5 carry ``LEF58_RECTONLY`` in the kit's technology LEF, and a wire
wider than the default breaks it where it meets a via of the default size.
The run was stopped after 12 passes. The rule now keeps the default width
on M1 to M5, doubles it on M6 and M7, and doubles the spacing on every
layer. Detailed routing then converged in 5 passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Wide rule on every layer
     - Double spacing, wide on M6 and M7 only
   * - 0
     - 14,333
     - 13,224
   * - 1
     - 2,181
     - 1,431
   * - 2
     - 1,522
     - 693
   * - 3
     - 580
     - 4
   * - 4
     - 403
     - 0
   * - 11
     - 190 (stopped)
     -

Result
------

Global routing left no overflow, with M2 at 43% and M3 at 28% of their
derated resources (0.25 adjustment on M2 to M7). Detailed routing ended
with no violation and no antenna violation (the kit's LEF has no antenna
rules, so ``check_antennas`` can find none)::

   Global route overflow: 0
   Detailed route violations: 0
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 258978 um.
   Total number of vias = 533663.

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
   * - after the tree (placement parasitics)
     - 4.6
     - 0
     - 3.5
   * - global route, before repair
     - -33.3
     - -1,042.7
     - -14.4
   * - global route, after repair
     - 0.1
     - 0
     - 5.0

The stage took 42 minutes on 8 threads with a peak of 9.8 GB, of which pin
access took 6 minutes and detailed routing 34.

Not checked
-----------

The ``shift`` mode was not timed in the flow. The stream pin fix was made
on copies of the database and not in the floorplan.
