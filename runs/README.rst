Runs
====

Each run below decided something in the flow, and its record gives the
tool's own lines, the diagnosis and the fix. Figures are at the SS corner
(hold at FF) with 5% OCV and 27 ps of setup uncertainty, from the flow's own
constraints: with ideal clocks up to placement, and from the sign-off
command's extraction for the runs that reached it. The SRAM Liberty is
typical only, so every figure that involves an SRAM path is an estimate.
Overflow is that of global routing, and DRC counts the sign-off command's
judged markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001_synthesis`
     - synthesis
     -
     -
     -
     -
     -
     - 8,743
   * - :doc:`002_region_fences`
     - global placement (GPL-0305)
     -
     -
     -
     -
     -
     -
   * - :doc:`003_slvt_share`
     - synthesis
     -
     -
     -
     -
     -
     - 8,460
   * - :doc:`004_scan_enable`
     - design repair
     - -720.8
     - -1,443,264
     - -17.9
     -
     -
     -
   * - :doc:`005_placement`
     - placement
     - 7.8
     - 0
     - 4.2
     -
     -
     - 9,122
   * - :doc:`006_register_duplication`
     - duplication (on run 008)
     - 2.5
     - 0
     - 5.1
     -
     -
     - 9,057
   * - :doc:`008_current_rtl`
     - placement
     - -0.4
     - -0.4
     - 4.7
     -
     -
     - 9,054

   * - :doc:`010_abc_inverter`
     - synthesis
     -
     -
     -
     -
     -
     - 8,757

   * - :doc:`011_fixed_netlist`
     - placement
     - 4.2
     - 0
     - 4.2
     -
     -
     - 9,436

   * - :doc:`012_pin_shapes`
     - placement
     - 0.8
     - 0
     - 5.0
     -
     -
     - 9,437

   * - :doc:`013_clock_tree`
     - clock tree (on run 005 and 006)
     -
     -
     -
     -
     -
     -
   * - :doc:`014_routing`
     - detailed route (on run 005)
     -
     -
     -
     - 0
     - 0
     -
   * - :doc:`015_first_layout`
     - GDS (on run 005)
     - 25.6
     - 0
     - -1.5
     - 0
     - 0
     -

   * - :doc:`016_first_signoff`
     - sign-off (SIGNOFF FAIL)
     - 42.2
     - 0
     - 1.8
     - 0
     - 88
     - 9,636
   * - :doc:`017_port_buffers_and_stacks`
     - sign-off (SIGNOFF FAIL)
     - 46.4
     - 0
     - 4.5
     - 0
     - 0
     - 9,529
   * - :doc:`018_route_slew_margin`
     - sign-off (SIGNOFF FAIL)
     - 42.6
     - 0
     - 5.0
     - 0
     - 0
     - 9,532
   * - :doc:`019_sram_straps`
     - sign-off (SIGNOFF PASS)
     - 39.3
     - 0
     - 4.3
     - 0
     - 0
     - 9,531
   * - :doc:`020_clean_signoff`
     - sign-off (SIGNOFF PASS)
     - 44.3
     - 0
     - 4.4
     - 0
     - 0
     - 9,531
   * - :doc:`021_engine_count`
     - placement, one and two engines
     - 39.1 and 47.2
     - 0
     - 5.0 and 4.1
     -
     -
     - 8,123 and 9,219
   * - :doc:`022_duplication_undo`
     - register duplication (run 020's placement)
     -
     -
     -
     -
     -
     -
   * - :doc:`023_route_repeat`
     - detailed routing, repeated
     -
     -
     -
     -
     -
     -
   * - :doc:`024_unit_fences`
     - placement, fenced units
     - 53.0
     - 0
     - 5.3
     -
     -
     - 8,123
   * - :doc:`025_eco_test`
     - test ECO on routed databases (SIGNOFF PASS on run 027's)
     - 21.8
     - 0
     - 4.4
     -
     - 0
     - 8,551
   * - :doc:`026_views`
     - hand-off views (a8cb9c2's layout)
     -
     -
     -
     -
     -
     -
   * - :doc:`027_one_engine_signoff`
     - sign-off (SIGNOFF PASS)
     - 21.5
     - 0
     - 4.3
     - 0
     - 0
     - 8,551
   * - :doc:`028_release`
     - release 1.0 (SIGNOFF PASS, release bars)
     - 21.5
     - 0
     - 4.3
     - 0
     - 0
     - 8,551
   * - :doc:`029_cell_breakdown`
     - release 1.0's synthesized cells by unit and function
     -
     -
     -
     -
     -
     -
   * - :doc:`030_review_checks`
     - floorplan check units, port-register check (release 1.0 layout)
     -
     -
     -
     -
     -
     -
   * - :doc:`031_delta_updater`
     - sign-off of the new RTL (28 passed; record and views from 1.0)
     - 23.1
     - 0
     - 8.9
     - 0
     - 0
     - 7,527
   * - :doc:`032_release_1_1_build`
     - first build of release 1.1 (28 passed; record and views renewed)
     - 23.6
     - 0
     - 9.2
     - 0
     - 0
     - 7,530
   * - :doc:`033_release_1_1`
     - release 1.1 (SIGNOFF PASS, release bars)
     - 23.6
     - 0
     - 9.2
     - 0
     - 0
     - 7,530
   * - :doc:`034_derivative`
     - ``barcoo_rsd_x2``, sign-off (all but record and rebuilt)
     - 32.2
     - 0
     - 9.6
     - 0
     - 0
     - 8,731
   * - :doc:`035_release_1_2`
     - release 1.2, both levels (SIGNOFF PASS, release bars)
     - 23.6, 32.2
     - 0
     - 9.2, 9.6
     - 0
     - 0
     - 7,530, 8,731
   * - :doc:`036_release_1_3_build`
     - release 1.3 build: ``barcoo_rsd`` SIGNOFF PASS, ``barcoo_rsd_x2`` fails ``rtl``
     - 37.0, 15.9
     - 0
     - 11.3, 9.6
     - 0
     - 0
     - 7,515, not recorded
   * - :doc:`037_release_1_3`
     - release 1.3, both levels (SIGNOFF PASS, release bars)
     - 1.3, 11.5
     - 0
     - 10.7, 9.8
     - 0
     - 0
     - 7,533, 8,736
   * - :doc:`038_release_1_4`
     - release 1.4, both levels (SIGNOFF PASS, release bars), ``barcoo_rsd`` through the ECO stage
     - 8.6, 21.1
     - 0
     - 11.7, 7.3
     - 0
     - 0
     - 7,525, 8,746

Runs 003 to 008 timed a netlist in which ABC had lost inversions, as run 010
found. Their figures describe that netlist, not the RTL, and run 011 repeats
placement on the fixed one. Runs 013 to 015 took their placements from runs
005 and 006, so their timing figures describe that netlist too.

Areas are cells and macros. :doc:`007_floorplan_check` shows the floorplan
check on the placed database and on a broken copy of it, and
:doc:`009_flow_guards` the flow stopping on an unconnected SRAM supply and on
a constraint that matches nothing.

``runs/signoff.csv`` is generated: ``signoff run signoff/barcoo_rsd.toml
--record`` wrote it from the layout of run 019, and the sign-off check
``record`` compares each later run's main figures with it. The rows of
``barcoo_rsd`` and ``barcoo_rsd_x2`` come from the build of run 038
(``signoff run signoff/LEVEL.toml --record``), whose databases the release
build of that run wrote again.
