Unit fences that hold
=====================

Run 011 found that the unit regions described a placement that did not
exist. The regions only seeded the global placer, which then spread the
units freely: engine 0's region held 1% of engine 0's cells, and most Chien
regions held none of their own counter's cells. The floorplan check reported
each region's fill, so its figures said nothing about where the units were.

Cause
-----

Run 002 had given the placer the regions as groups and stopped on
``GPL-0305``. The placer places each group on its own and leaves the cells of
no group only the gaps between the regions. Those 432 um2 of cells (the
sequencer, store and delay-buffer logic, repair buffers) never converged,
and their density penalty grew until the step length was no number. The
groups themselves converged.

Fix
---

Every cell now belongs to a region while the global placer runs, so no cell
is left for the gaps:

- the regions tile the core, and the units that had none (the sequencer,
  the store logic and the delay-buffer logic) have their own, in the spine
  of the Chien band and beside the store SRAMs;
- a port buffer joins the region nearest its pin, and any other cell of no
  unit the region of the unit that it connects to most;
- each region is sized from its unit's area with at least 0.033 um2 per
  signal pin, and the floorplan stops if any region starts above the
  placer's target density of 0.68;
- the timing-driven placer keeps no repair buffer, because a kept buffer
  would belong to no region.

After global placement the groups are removed and the region boxes stay for
the check. Design repair and legalization then move cells by a median of
0.23 um, 1.73 um at the 99th percentile and 9.3 um at most (48,439 cells,
between ``4_1_global.odb`` and ``4_place.odb``).

The floorplan records each band's box in the database, and the check now
reports each unit's area-weighted centre and the share of its cell area
inside its band, which must be at least 80%. It also fails when a unit's
centre lies west of a unit of an earlier band. On a copy of the placed
database with engine 0 moved 65 um east it failed as it should::

   MISS unit u_engine0         centre (119.7, 50.7), 0.0% of 1137 um2 in band engine (at least 80%), 0.0% in its region
   MISS order u_store          centre x 79.4 in band store lies west of u_engine0 at 119.7 in band engine (1 units of earlier bands in all)
   FLOORPLAN CHECK FAIL: 15 misses

Result
------

Placement of the one-engine netlist with the flow of 9237817, at 8 threads
(and the same at 6). Centres are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Unit
     - Band
     - Centre
     - In band
     - In region
   * - ``u_syndrome``
     - west
     - 21.1, 88.2
     - 100.0%
     - 99.9%
   * - ``u_input``
     - west
     - 21.6, 75.9
     - 100.0%
     - 98.7%
   * - ``u_updater``
     - west
     - 21.6, 67.5
     - 99.9%
     - 99.5%
   * - ``u_tracker``
     - west
     - 21.7, 37.1
     - 99.9%
     - 99.9%
   * - ``u_queue``
     - west
     - 21.5, 5.8
     - 99.8%
     - 99.6%
   * - ``u_engine0``
     - engine
     - 54.7, 50.7
     - 99.9%
     - 99.9%
   * - ``u_store``
     - store
     - 79.4, 49.0
     - 91.4%
     - 83.7%
   * - ``u_regs``
     - store (south)
     - 74.5, 15.3
     - 99.7%
     - 99.7%
   * - ``u_chien0`` to ``u_chien7``
     - chien
     - 92.0 to 124.5
     - 99.6 to 100.0%
     - 99.6 to 100.0%
   * - ``u_delay``
     - chien
     - 105.1, 49.2
     - 92.4%
     - 86.3%
   * - ``u_winner``
     - chien
     - 108.3, 20.9
     - 99.8%
     - 99.8%
   * - ``u_sequencer``
     - chien
     - 107.3, 8.2
     - 99.2%
     - 99.2%
   * - ``u_forney``
     - east
     - 144.4, 29.8
     - 99.9%
     - 99.9%
   * - ``u_output``
     - east
     - 156.0, 27.7
     - 100.0%
     - 99.7%

The picture ``doc/images/barcoo_rsd_units.png`` shows the placed units in
colours: the west band in green, the engine in yellow, the store and
register block in magenta, the Chien counters in red with the spine in blue,
Forney and the output stage in dark green. It matches the plan's bands. The
store logic lies on the SRAMs' east side by their pins, and the engine's
region leaves the north and south ends of its band to repair buffers.

Timing at placement (SS setup, FF hold, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Stage
     - Regions as guides (HEAD flow)
     - Fenced regions
   * - global placement
     - +41.8 ps
     - -12,038.6 ps (no repair buffers kept)
   * - after design repair
     - +39.0 ps
     - -44.5 ps
   * - placement, after timing repair
     - +39.1 ps, hold +5.0 ps
     - +53.0 ps, hold +5.3 ps

After design repair the fenced placement's worst path runs from ``rst_n``
to the output stage::

   447.8 v rst_n (in)
   490.3 v input87/Y (BUFx8_ASAP7_75t_L)
   564.3 v load_slew4027/Y (BUFx24_ASAP7_75t_L)
   669.9 v wire4026/Y (BUFx24_ASAP7_75t_L)
   884.3 v u_output/out_winner[2]$_SDFFE_PP0P_/D   slack -44.5

Each unit's first reset gates stay in its own region, so the reset net
crosses the block from the north pin to the east edge. Timing repair at
placement therefore repairs setup with 50 ps of margin, and reached +53.0 ps.
