Clock tree, SRAM clock pins and the AXI tree
============================================

The clock tree stage (``flow/cts.tcl``, with the plan in
``flow/barcoo_rsd/clock.tcl``) ran four times. Run A started from the
placement of run 005, runs B to D from the duplicated placement of run 006.
All four had the stream pins laid along M4 by hand first, as the floorplan
now does (run 012). Figures come from the flow's constraints with
propagated clocks, with placement parasitics at the tree stage and extracted
wires where the table says so.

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
buffers near (86.8, 52.4) and (99.0, 59.1). The builder splits the core
clock, with the 14 clock gates on one tree and the 5,096 registers on
another, and balances the two with delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 14 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5096 sinks.
   [INFO CTS-0018]     Created 240 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 4.

The SRAM clock pins are taken off the net before the tree is built, so
that the builder gives them no macro tree of their own, and joined to the
register tree afterwards.

SRAM clock pins
---------------

The fakerams need about 50 ps of hold on their inputs, so where an SRAM is
clocked relative to the registers that write it decides most of the hold
repair. Four ways of joining the pins were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock pin on
     - SRAM offset from the register mean at SS (ps)
     - Hold margin (ps)
     - Hold buffers added
     - of them at SRAM pins
     - Setup WNS at SS after repair (ps)
   * - A
     - the nearest leaf net
     - +15 to +23 (extracted)
     - 5
     - 1,313
     - 454
     - 4.6
   * - B
     - the net above that leaf
     - -17 to -4
     - 5
     - 1,151
     - 189
     - 4.2
   * - C
     - a buffer of its own on the net above the leaf
     - +5 to +17
     - 10
     - 1,779
     - 439
     - 13.6
   * - D
     - a buffer of its own, fed from the level where it leads the registers by nearest 25 ps
     - -39 to -31
     - 10
     - 910
     - 16
     - 17.6

Hold buffers are counted by name in the database, against the 633 (run A)
and 581 (runs B to D) that placement had left. The repair's own message
undercounted run B::

   [INFO RSZ-0032] Inserted 86 hold buffers.

In run B the SRAM pins, 25 fF each, hung straight on branch nets and
delayed every leaf below them, which doubled the core tree's skew after
routing (73.9 ps at SS, against 36.6 in run A and 40.3 in run D). Run D gives each SRAM a ``BUFx12`` of
its own and moves its feed up the tree while that brings the SRAM nearer a
lead of 25 ps on the register mean, which here is one level above the leaf
buffers. That removed almost every hold buffer at the SRAM pins and left the
register tree alone, so the flow keeps it.

AXI tree
--------

The AXI tree has 61 sinks and came out 124 ps ahead of the core tree at the
registers where the two meet: the 40 ``axi_clk`` registers of ``u_regs``
that exchange data with ``core_clk`` registers, and the 163 ``core_clk``
registers at the other end of those paths. A chain of ``BUFx2`` cells at the
AXI root closes the gap, one buffer at a time, to within 10 ps::

   At SS, 40 axi_clk registers 130.0 ps, 163 core_clk registers 253.6 ps
   At SS, 40 axi_clk registers 162.8 ps, 163 core_clk registers 253.6 ps
   ...
   At SS, 40 axi_clk registers 249.9 ps, 163 core_clk registers 253.6 ps
   Added 6 buffers at the axi_clk root

The placement estimate of the core tree is about 27 ps above the extracted
one, while the chain is mostly cell delay, so after routing the AXI tree is
7 to 14 ps late at SS and within 5 ps at FF. The constraints add 20 ps of
uncertainty between the two clocks for the skew at the block's pins, and
these come on top of it.

Extracted tree
--------------

From ``scripts/clock_report.tcl`` on the final databases, midway between the
early and late arrival, with the SRAMs left out of the sinks:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - A
     - ``core_clk``
     - SS
     - 6,148
     - 205.0
     - 221.6
     - 241.6
     - 36.6
   * - A
     - ``core_clk``
     - FF
     - 6,148
     - 120.5
     - 133.1
     - 150.8
     - 30.3
   * - B
     - ``core_clk``
     - SS
     - 6,157
     - 198.2
     - 225.6
     - 272.1
     - 73.9
   * - D
     - ``core_clk``
     - SS
     - 6,157
     - 199.5
     - 223.3
     - 239.8
     - 40.3
   * - D
     - ``core_clk``
     - FF
     - 6,157
     - 117.3
     - 133.8
     - 146.9
     - 29.6
   * - D
     - ``axi_clk``
     - SS
     - 61
     - 238.1
     - 239.4
     - 247.0
     - 9.0
   * - D
     - ``axi_clk``
     - FF
     - 61
     - 134.4
     - 135.7
     - 139.6
     - 5.2

In run D the SRAMs are clocked 33 to 38 ps ahead of the register mean at SS
and 19 to 23 ps at FF. At the crossing registers the AXI mean is 7.0 ps
after the core mean at SS and 4.8 ps before it at FF, and the worst pair is
25.9 ps apart.

The first reading of run A gave a core mean of 161.8 ps. The report had
extracted the wires once, and one extraction annotates a single corner, so
the tree was timed partly without wires. The report and the final stage now
write the extraction out and read it back at each corner.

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

Run C was not routed. Runs A, B and D were routed and finished (run 015). The clock-pin slew against sign-off's 60 ps at TT was not reported.
The SRAM Liberty is typical only, so the SRAM hold and offset figures are
estimates.
