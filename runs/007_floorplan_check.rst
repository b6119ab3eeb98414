Floorplan check
===============

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the floorplan and scan targets. Run it from the project's root
after placement::

   make -f flow/flow.mk check_floorplan

It reads ``build/barcoo_rsd/2_floorplan.odb`` for the utilization at the
floorplan and ``build/barcoo_rsd/4_place.odb`` (or the database named by
``CHECK_DB``) for the rest, prints one line for each item and exits with 1 on
any miss or on a database that is missing.

On the placed database of run 005 every item passes::

   ok   utilization            54.0% at the floorplan, planned 54%
   ok   outline                core 162.92 x 101.79 um, 1.601:1 west to east
   ok   region u_engine0       57.5% of 1863 um2 placed, limit 75%, holds 0% of its unit's cells
   ok   halo u_store/u_sram0/u_macro 0 cells within 2.16 um
   ok   pins u_store/u_sram0/u_macro MY, pins face east, planned east
   ok   pins in                62 of 62 on the west edge, planned 62
   ok   pins north             27 of 27 on the north edge, planned 27
   ok   pin clk                0.0% of the width from the north centre
   ok   signal layers          flow top layer M7, 0 signal shapes above it
   ok   supply pins            VDD and VSS on M9
   ok   scan flops             6209 scan flops, 0 others
   FLOORPLAN CHECK PASS

The first run of the check counted the supply pins among the north pins
(29 of 27) and failed, so supply pins are now left out of the pin counts.

To show it failing, a copy of that database was broken by a short OpenROAD
script: it set the first candidate store SRAM (``u_store/u_sram0/u_macro``)
to R0, which turns its pins to the west and moves its footprint onto placed
cells, and moved the ``in_valid`` pin to the east edge. The check then
reported::

   MISS halo u_store/u_sram0/u_macro 394 cells within 2.16 um
   MISS pins u_store/u_sram0/u_macro R0, pins face west, planned east
   MISS pins in                61 of 62 on the west edge, planned 62
   FLOORPLAN CHECK FAIL: 3 misses

and exited with 1, as it did when ``CHECK_DB`` named a database that did not
exist. On the floorplan database, which has no power grid yet, it failed on
the supply pins.

The region lines report how full each region is and how many of its unit's
cells it holds. Only the first is held to a limit (75% of the free area),
because the regions are guides (run 002).
