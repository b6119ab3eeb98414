Placement of the fixed netlist
==============================

This run repeats the flow to placement on the netlist of run 010, in which
ABC keeps its inverters. It is the CI run of commit f1434b2, from a clean
clone with an empty build folder (``bash .ci/run``), with 8 threads for
every OpenROAD stage, so its figures repeat exactly at that thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (wrong netlist)
     - This run
   * - synthesized cells
     - 51,273
     - 57,081
   * - standard cells after placement
     - 51,721
     - 57,562
   * - WNS at SS after global placement (ps)
     - -32.7
     - -9.3
   * - WNS at SS after placement (ps)
     - -0.4
     - 4.2
   * - TNS at SS after placement (ps)
     - -0.4
     - 0
   * - hold WNS at FF after placement (ps)
     - 4.7
     - 4.2
   * - SLVT share
     - 17.0%
     - 16.6%
   * - design area after placement (um2)
     - 9,054
     - 9,436, 55%

The flow's own lines::

   Timing of 4_place
     SS  setup wns      4.2 tns        0.0  hold wns     15.4
     FF  setup wns    142.8 tns        0.0  hold wns      4.2
   SLVT cells: 9577 of 57562 (16.6%)
   Design area 9436 um^2 55% utilization.

Every endpoint under 50 ps but six starts at ``rst_n`` and ends in the
output stage, nine levels deep. The other six start at ``in_start`` and end
in the DROPPED counter of the register block, 14 or 15 levels deep, with
31.6 ps or more::

   start -> end                         endpoints    worst  depth
   top -> u_output                             44      4.2      9
   top -> u_chien1                              1     30.6      8
   top -> u_regs                                6     31.6     15
   top -> u_chien4                              1     35.5      8

The floorplan check passed. It also shows that the bands guide placement
only loosely: each region stays under its 75% limit, but engine 0's region
holds 1% of engine 0's cells and most Chien regions none of their own
counter's cells, because the timing-driven placer moves the units by their
connections once the guides are removed (run 002).

CI took 30 minutes in all, of which 850 s were the flow to placement.

Register duplication
--------------------

``make duplicate`` on this database gave the report below (fanout counted
through repair buffers, worst slack in ps at SS)::

   register                                      bits  fanout copies    before     after
   u_engine0/delta[0]                               1      28      0     146.7     140.1
   u_engine1/gamma                                  1      30      0     144.3     178.9
   u_input/port_valid                               1      60      1     132.2      66.9
   u_tracker/sorted_last                            1     378     15     147.3     194.1

   Timing of 5_duplicate
     SS  setup wns      3.7 tns        0.0  hold wns     15.4
     FF  setup wns    142.2 tns        0.0  hold wns      5.0

With the correct netlist the engines' registers have under 32 loads after
repair, so they are reported without copies. The tracker's last-beat flag
gained 47 ps from 15 copies. The input stage's valid flag lost 65 ps from its
one copy and still has 67 ps, and the block's worst slack moved from 4.2 to
3.7 ps on the reset paths, which the stage does not touch. The stage keeps a
copy that makes its group worse, which is open.
