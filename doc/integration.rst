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
the mesh fed at its M9 straps (2.15%, 15.0 mV, in run 019). The chip's own drop down to the block's pins
adds to it, so the chip's budget must leave room for the block's share.

Hand-off views
--------------

``make views`` writes the GDS, LEF, the netlist, Liberty at SS and FF, SPEF
and the SDC of each mode under ``build/barcoo_rsd/views``, from the final
database of the block.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``barcoo_rsd.gds``
     - layout, with the SRAMs as empty cells
   * - ``barcoo_rsd.lef``
     - abstract with the signal pins on M4 (west and east edges) and M5
       (north and south edges), ``VDD`` and ``VSS`` on the M9 straps, and
       each layer obstructed over the whole block
   * - ``barcoo_rsd.v``
     - netlist, without fill and tap cells
   * - ``barcoo_rsd.spef``
     - parasitics extracted from the layout
   * - ``barcoo_rsd_SS.lib``
     - timing model ``barcoo_rsd_ss`` at SS (0.63 V, 100 C)
   * - ``barcoo_rsd_FF.lib``
     - timing model ``barcoo_rsd_ff`` at FF (0.77 V, 0 C)
   * - ``barcoo_rsd.func.sdc``
     - constraints of the functional mode
   * - ``barcoo_rsd.shift.sdc``
     - constraints of scan shift

Each timing model comes from a session that loads its own corner alone, with
the extracted parasitics and the functional constraints, so it times the
functional mode and the scan ports have no arcs. The ports' driving cells and
loads are left out while the model is written, because the model would
otherwise count them into its arcs. Your own drivers and loads take their
place. The models carry no OCV derate and no clock uncertainty, so the chip's
own apply to them. Every arc counts from the clock pin and includes the
block's clock insertion delay, which the ``clk`` and ``axi_aclk`` pins give
as their clock tree paths.

Both SDC files source the sign-off command's ``sdc.tcl``, which takes the
port budgets from the mean clock arrival at the registers.

``scripts/check_views.sh`` ends the rule. It fails when a view is missing or
empty, when the abstract's pins differ from the netlist's ports or lie off
their layers, when a model has no setup arc for ``in_valid`` or no arc to
``out_valid``, or when the FF model's clock-to-output is not below the SS
model's. It prints the setup and hold of ``in_valid`` and the clock-to-output
of ``out_valid`` at each corner.

On the layout of run 020 the check passed, with these arcs::

   views: SS in_valid setup 99.0 ps, hold 129.4 ps, out_valid clock-to-output 327.7 ps at 8 fF
   views: FF in_valid setup 41.9 ps, hold 84.4 ps, out_valid clock-to-output 188.1 ps at 8 fF
