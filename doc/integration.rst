Integration notes
=================

``barcoo_rsd`` is a flat hard macro that you place four times in the
transponder processor, between the symbol demapper and the deframer. The
input stream pins are on the west edge, the output stream pins on the east
edge, the AXI4-Lite pins at the centre of the south edge, and the clock,
reset and scan pins on the north edge, with ``clk`` at its centre.

Clocks
------

Drive ``clk`` with the core clock (889 ps) and ``axi_aclk`` with the core
clock divided by two, with rising edges aligned. The block's timing closes
paths between the two clocks as single-cycle paths. Keep the skew between the
``clk`` and ``axi_aclk`` pins of each instance within 20 ps, in every mode
and corner. The block's constraints add those 20 ps to the setup and hold
uncertainty of every path between the two clocks, and nothing inside the
block's timing model shows these paths to chip-level timing, so this limit is
the only check you have on them.

In scan shift, drive both clock pins from the one 200 MHz test clock and
hold ``scan_en`` high.

Resets
------

``rst_n`` and ``axi_aresetn`` are synchronous to their own clocks, so you
must release each of them from a register of that clock. Either reset can be
asserted alone, as :doc:`interface` describes.

Stream timing
-------------

The block assumes an input delay of 355 ps on the west stream, since the
demapper abuts it, and an output delay of 445 ps on the east stream. The
AXI4-Lite pins take 890 ps each way against ``axi_clk``. Every output is
driven directly by a register.

Power
-----

The supplies enter on the M8 and M9 mesh. Signals and clocks use M7 and
below. The static IR drop inside the block is within 3% of the supply with
the mesh fed at its M9 straps. The chip's own drop down to the block's pins
adds to it, so the chip's budget must leave room for the block's share.

Hand-off views
--------------

``make views`` writes the GDS, LEF, the netlist, Liberty at SS and FF, SPEF
and the SDC of each mode under ``build/barcoo_rsd/views``.
