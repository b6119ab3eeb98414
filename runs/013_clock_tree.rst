Clock tree, SRAM clock pins and the AXI tree
============================================

The clock tree stage (``flow/cts.tcl`` with the plan in
``flow/barcoo_rsd/clock.tcl``) ran on two placed databases: the placement of
run 005 (run A below) and the duplicated placement of run 006 (run B). Both
had the stream pins re-placed by hand first, see run 014. Figures are from
the flow's constraints with propagated clocks, placement parasitics at the
tree stage and extracted wires in the last table.

The placed databases of runs 005 and 006 hold the netlist in which ABC had
lost inversions (run 010, ABC without an inverter). The timing figures of
this run and of runs 014 and 015 therefore describe that netlist, not the
RTL. What they found about the tree, the SRAM clock pins, pin access,
routing rules, fill and streaming does not depend on the logic.

Tree
----

``clock_tree_synthesis`` builds an H-tree of ``BUFx12`` cells for each clock,
rooted at the centre of its sinks. For ``core_clk`` the trunk is the wire
from the pin at the north edge's centre (83.6, 105.9) down to two root
buffers at (86.8, 52.4) and (99.0, 59.1). The builder split the core clock
itself, with the 14 clock gates on one tree and the 5,096 registers on
another, and balanced the two with 4 delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 14 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5096 sinks.
   [INFO CTS-0018]     Created 240 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 4.

The SRAM clock pins are taken off the net before the tree is built and hung
on it afterwards, so that the builder gives them no macro tree of their own.

SRAM clock pins
---------------

In run A each SRAM went on the nearest leaf net of the register tree. That
clocked every SRAM 15 to 23 ps after the register mean at SS (extracted),
and the SRAM data pins, which need about 50 ps of hold, started the hold
repair at -39 ps::

   u_store/u_sram2/u_macro/wd_in[34] (fakeram_32x46)  227.10  187.94  -39.17 (VIOLATED)
   [INFO RSZ-0046] Found 522 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1315 hold buffers.

In run B an SRAM that comes out later than the register mean by more than
10 ps is moved up to the net that drives its leaf buffer, where that brings
it nearer the mean. All five moved, and came out 4 to 17 ps ahead of the
mean at the placement estimate. The worst SRAM hold slack before repair
rose to -24 ps, and hold repair needed far fewer buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM offset from the register mean at SS (ps)
     - Hold endpoints before repair
     - Hold buffers
   * - A, nearest leaf
     - +15 to +23 (extracted)
     - 522
     - 1,315
   * - B, moved up where nearer
     - -17 to -4 (placement estimate)
     - 490
     - 86

The placements of the two runs differ a little (run B has the duplicated
registers), so part of the difference may come from there.

AXI tree
--------

The AXI tree has 61 sinks and came out 124 ps ahead of the core tree at the
registers where the two meet: the 40 ``axi_clk`` registers of ``u_regs``
that exchange data with ``core_clk`` registers, and the 163 ``core_clk``
registers at the other end of those paths. A chain of ``BUFx2`` cells at
the AXI root closes the gap, one buffer at a time, down to 10 ps::

   At SS, 40 axi_clk registers 130.0 ps, 163 core_clk registers 253.6 ps
   At SS, 40 axi_clk registers 162.8 ps, 163 core_clk registers 253.6 ps
   ...
   At SS, 40 axi_clk registers 249.9 ps, 163 core_clk registers 253.6 ps
   Added 6 buffers at the axi_clk root

The placement estimate of the core tree is 27 ps higher than the extracted
one, while the chain is mostly cell delay, so after routing the AXI tree is
14 ps late at SS and on time at FF. The constraints add 20 ps of
uncertainty between the two clocks for the skew at the block's pins, and
these 14 ps come on top of it.

Extracted tree (run A)
----------------------

From ``scripts/clock_report.tcl`` on the final database, midway between the
early and late arrival:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 6,153
     - 205.0
     - 221.6
     - 244.4
     - 39.5
   * - ``core_clk``
     - FF
     - 6,153
     - 120.5
     - 133.1
     - 150.8
     - 30.3
   * - ``axi_clk``
     - SS
     - 61
     - 238.5
     - 240.0
     - 248.4
     - 9.9
   * - ``axi_clk``
     - FF
     - 61
     - 134.7
     - 136.1
     - 140.4
     - 5.7

At the crossing registers the AXI mean is 14.0 ps after the core mean at SS
and 1.2 ps before it at FF, and the worst pair is 30.3 ps apart at SS.

The first reading of the same database gave a core mean of 161.8 ps. The
report had extracted the wires once, and one extraction annotates a single
corner, so the tree was timed partly without wires. The report and the
final stage now write the extraction out and read it back at each corner,
which gave the figures above.

Report on a bad input
---------------------

The report stops with a non-zero exit when a clock is missing or has no
tree. On the placed database, before the tree::

   $ CLOCK_DB=build/backend/run1/4_place.odb openroad -no_splash -no_init -exit scripts/clock_report.tcl
   FLOW FAIL: clock core_clk has no tree: 5115 pins hang on port clk
   $ echo $?
   1

Not checked
-----------

The SRAM offsets of run B have not been measured on extracted wires yet.
The tree's clock-pin slew against sign-off's 60 ps at TT was not reported.
The SRAM Liberty is typical only, so the SRAM hold and offset figures are
estimates.
