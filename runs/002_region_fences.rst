Unit regions in global placement
================================

The floorplan gives every unit a region of its own, sized from the unit's
synthesized area at 54% and laid out in the bands of the plan. The first two
placement runs handed these regions to the global placer as groups, with the
regions' type set to inclusive so that other cells could share them.

What happened
-------------

The global placer treats each group as a fence. It places every group on
its own and leaves the cells of no group (the sequencer, the store and delay
buffer logic and the repair buffers) only the area between the regions, so
the regions act as exclusive fences for everyone else. In the first run the
placement padding of one site on each side raised the regions' starting
density to 68 to 90%, above the target density. Both runs then failed in the
same way once the last group had converged::

   [INFO GPL-1004] Minimum Feasible Density        0.6200 (cell_area / free_area)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

A third run without timing-driven mode, at a target density of 0.68 and
without padding, showed where it goes wrong. The groups converged to an
overflow of 0.10 by iteration 450, while the cells outside every group
(432 um2 spread over the gaps between regions) stayed at an overflow of 0.85
with a density penalty that grew past 1e31.

Fix
---

The regions now guide the placement instead of fencing it. The placer first
places every cell by connectivity alone, each unit is then scattered over its
own region, the groups are removed, and the timing-driven placer spreads the
whole design from there. The region boxes stay in the database, and the
floorplan check reports how much of each region its cells fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Result
   * - first
     - groups, padding 1 site, density 0.62, timing-driven
     - GPL-0305 after 13 minutes
   * - second
     - groups, no padding, density 0.68, timing-driven
     - GPL-0305 after 14 minutes
   * - third
     - groups, no padding, density 0.68
     - no convergence outside the groups at iteration 2,050, stopped
   * - fourth
     - guides, density 0.68, timing-driven
     - see run 003
