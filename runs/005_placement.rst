Placement with timing repair
============================

This is the first complete run through placement: synthesis with the LVT
inverters of run 003, the floorplan with unit regions as guides (run 002),
the power grid, timing-driven global placement, design repair, detailed
placement and setup and hold repair at the SS and FF corners, all with the
flow's constraints of run 004 and ideal clocks. It ran on a copy of the RTL
taken while the RTL was still being written, so the cell counts below will
move a little with later RTL.

Results
-------

The block meets setup at SS with 7.8 ps to spare, against the stage target
of -45 ps, and hold at both corners after 556 hold buffers::

   Timing of 4_place
     SS  setup wns      7.8 tns        0.0  hold wns     20.1
     FF  setup wns    138.3 tns        0.0  hold wns      4.2
   SLVT cells: 8616 of 51721 (16.7%)
   Design area 9122 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 162.92 x 101.79 um, 1.60:1
   * - utilization at the floorplan
     - 54.0%
   * - standard cells after placement (taps aside)
     - 51,721
   * - design area after placement
     - 9,122 um2, 55%
   * - buffers from design repair
     - 573
   * - hold buffers
     - 556
   * - SLVT share
     - 16.7%

Critical paths
--------------

Every endpoint under 50 ps of slack starts at the ``rst_n`` port, whose
445 ps port budget leaves 417 ps for a buffer tree across the block and the
logic behind it:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints under 50 ps
     - Worst slack (ps)
     - Depth
   * - ``rst_n``
     - ``u_regs/axi_rdata*``, ``axi_rresp``, ``axi_clk``
     - 86
     - 8.5
     - 8 (3 buffers)
   * - ``rst_n``
     - ``u_output/out_*``
     - 42
     - 12.9
     - 7 (3 buffers)

The AXI read data path uses the raw core reset to answer SLVERR for
core-domain registers, and the output stage clears its outputs with it
through the data path. Registering the core reset once in the core domain
would remove both, at the cost of one cycle in the reset's effect, which the
interface specification would have to state.

The worst register-to-register paths have 120 ps or more to spare:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Depth
   * - ``u_syndrome/accumulator[96]``
     - 120.8
     - 8
   * - ``u_regs/counter[151]``
     - 123.7
     - 17
   * - ``u_tracker/sorted_rel[6]``
     - 130.3
     - 14
   * - ``u_engine0/delta[1][52]`` (iteration loop)
     - 136.3
     - 13
   * - ``u_engine1/delta[1][54]`` (iteration loop)
     - 138.4
     - 12
   * - ``u_queue/entry_data[35]``
     - 153.2
     - 10

Regions
-------

The floorplan check passes on this database, but the guides hold the units
loosely. The tracker and Forney regions hold about half of their units'
cells, engine 1's a quarter, and engine 0's and most Chien counters' almost
none, because the placer pulled those units around the store and the delay
buffers by connectivity. Every region stays under 75% of its free area. No
unit is fenced, so the plan's band layout is a starting point only, and
holding the units to it needs another method than groups in the global
placer (run 002).

Not checked
-----------

Clock tree, routing, extraction and sign-off timing were not run. The SRAM
paths rest on the typical-only SRAM Liberty with a 10% derate.
