First whole sign-off
====================

This is the first layout that the make rules build from the RTL to GDS
(``make final`` at def8266), and the first whole run of the sign-off command
on it (``make signoff``). The stages are those of runs 013 to 015, now on
the fixed netlist of run 011, with the copies of register duplication named
apart from their nets, scan chains stitched before the clock tree, and 10 ps
of setup margin in the repairs after the tree and after global routing.

Flow
----

Placement repeated run 012 exactly (+0.8 ps at SS, 57,551 cells), since the
netlist and the placement settings had not changed. Duplication found three
registers and added seven copies. Stitching made 12 chains of 518 flops with
one lockup latch. The SPEF of the final layout read back without a single
STA-1652 warning, where runs B and D of run 015 had 1,001.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Cells
     - Minutes
   * - placement
     - 0.8
     - 0
     - 5.0
     - 57,551
     - 10
   * - duplication
     - 0.4
     - 0
     - 5.0
     -
     - 2
   * - clock tree, before repair
     - -28.0
     - -978
     - -39.9
     -
     -
   * - clock tree, after repair
     - 12.1
     - 0
     - 9.9
     - 59,888
     - 9
   * - global route, before repair
     - -40.7
     - -1,583
     - -0.2
     -
     -
   * - global route, after repair
     - 11.4
     - 0
     - 10.0
     - 60,291
     -
   * - final, extracted
     - 42.2
     - 0
     - 2.2
     - 60,291
     - 40 (routing) and 3

Global routing left no overflow (19.5% of the resources used, 391,225 um)
and detailed routing ended with no violation. The clock tree took 1,741
hold buffers and the repair after global routing another 381. The whole
flow took 66 minutes on 8 threads.

Sign-off
--------

The command ended with ``SIGNOFF FAIL`` and 25 checks passed. Timing passed
in both modes at every corner (36 items), with 42.2 ps of setup at SS and
1.8 ps of hold at FF. Equivalence with the synthesized netlist, the RTL
check, LVS, routing, the power grid, IR drop (1.57%), clocks, constraints,
exceptions, gate simulation of both netlists and the goals passed too. Four
checks failed::

   FAIL  structure    5 of 7 items passed, 81 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
           fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[10] and 29 more
   FAIL  electrical   12 of 13 items passed, 219 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: axi_araddr[2], axi_araddr[3], axi_araddr[4], axi_araddr[5], axi_araddr[6] and 3 more
   FAIL  drc          3 of 6 items passed, 772 s
           fail rule/M6.W.2: 70 of 'Max. vertical width of M6 : 640nm' at (37.45, 39.76) in barcoo_rsd, ...
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (34.44, 41.94) in barcoo_rsd, ...
           fail rule/V7.M7.EN.1: 16 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (37.26, 68.18) in barcoo_rsd, ...
   ERROR record       0 of 1 items passed, 0 s

The record check had no ``runs/signoff.csv`` yet.

Causes and fixes
----------------

The unread inputs and constant outputs are those of the register map: the
low two address bits, write data above bit 4 and strobes above lane 0, and
the low response bit of OKAY and SLVERR. They are now listed under
``[[allow]]`` with those reasons.

The flow never buffered its ports. Repair put buffers on most inputs, but
eight AXI inputs of the register block fed its logic directly. Placement now
runs ``buffer_ports -inputs``. Keeping those buffers with ``dont_touch``
stopped hold repair at once (``RSZ-3009 insert_buffer failed on drvr_pin
'in_weak[7]'``), so each stage instead puts a buffer back on any input port
that meets logic after its repairs. Stitching buffers the scan inputs.

The M5 to M8 supply stacks had M6 and M7 landings as tall as the 1.6 um M8
strap. M6 runs horizontally, and the deck allows it at most 640 nm of
vertical width. The stack's V7 cuts ran to the ends of their M7 landing, so
the cuts at the strap's edges had no enclosure. With at most four rows of
cuts (``add_pdn_connect -max_rows 4``) the landings are 288 nm tall. A copy
of the grid alone, streamed and checked with the kit's M6 width and V7 enclosure rules alone, went
from 403 M6.W.2 markers to none. The V7 enclosure rule found nothing on that
copy, before or after, so the V7 fix is only seen at the next sign-off.

The two M6.W.3 markers lie on a clock wire 64 nm wide, which the clock rule
of run 014 doubled on M6 and M7. M6's width table allows 32, 160, 288, 416
and 544 nm, so the rule now keeps the minimum width on every layer and only
doubles the spacing.

Own checks
----------

The scan shift through all 12 chains of the final netlist, the four-state
simulation of the RTL and of the final netlist, the SLVT share (16.0%) and
the clock report passed. The floorplan check failed on the final database,
because it counted the fill and decap cells in each unit's region (100% of
every region). It now leaves them out, and then finds one region,
``u_chien2``, at 76.0% against the floorplan's limit of 75%, after the tree
and the hold buffers. That miss stands in the next run's figures.

Clock latency at the registers (midway between early and late arrival):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 226.7
     - 41.7
   * - ``core_clk``
     - FF
     - 136.3
     - 31.5
   * - ``axi_clk``
     - SS
     - 240.1
     - 9.4
   * - ``axi_clk``
     - FF
     - 136.1
     - 4.9
