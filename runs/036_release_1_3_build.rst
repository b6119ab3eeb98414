Release 1.3 build
=================

This run builds both levels from the RTL of 4812142, which resets the Chien
counters' working coefficients, for release 1.3. The reason for the change
is the failing four-state run on ``barcoo_rsd_x2``'s netlists in runs 034
and 035. ``make signoff`` and ``make signoff DESIGN=barcoo_rsd_x2`` ran in
/work/main at 8 and 7 threads.

RTL change
----------

A synchronous reset on ``coef`` in each of the nine terms of the eight Chien
counters (576 bits) is the whole change. Before any flow stage, at both
engine counts:

.. list-table::
   :header-rows: 1

   * - Check
     - ``barcoo_rsd``
     - ``barcoo_rsd_x2``
   * - synthesized cells (release 1.2)
     - 40,093 (40,233)
     - 49,515 (49,540)
   * - ``make fourstate_netlist``
     - 19 passed, 0 failed
     - 19 passed, 0 failed (15 passed, 4 failed in release 1.2)
   * - ``make bench``, nine runs
     - 9 passed
     - 9 passed
   * - ``make unit``
     - every bench passed
     - every bench passed
   * - four-state run on the RTL
     - 19 passed, 0 failed
     - 19 passed, 0 failed

The review of the change found the argument in the specification too
broad (review row R5-1): the shadow bank is still unknown until each
counter's first shadow load, so a multiplexer that shares load terms could
still form an unknown. A reset on the shadow bank was weighed and not taken,
because it puts ``rst_n`` on the shadow clock gates' enable. In run 035's
layout those gates are clocked at about 122 ps against a register mean of
222 ps, and ``rst_n`` already carried the least setup slack of the block.
The specification now says what the reset covers and leaves the rest to the
four-state runs of each level's netlists.

The Chien unit bench gained core resets at five points of a pass. It
passed 426 checks at both engine counts and failed on four scratch mutants
that the old bench passed: ``count_last`` without its reset (16 failed),
publication gated by ``rst_n`` (12 failed), ``count_last`` reset one cycle
late (16 failed), and the coefficient reset removed with the coefficients
forced nonzero at a reset (26 failed, seen only through the bench's check of
the coefficients inside the unit). The back unit runner now goes on past a
bench that stops on an assertion. On a scratch copy whose winner bench calls
``$fatal`` it printed::

   winner stopped with exit code 1, see build/unit_back_e1/winner/run.normal.log
   back: failed: winner

First layout and the frozen floorplan
-------------------------------------

The first ``make signoff`` of ``barcoo_rsd`` on the new netlist passed every
check of the sign-off command but ``rebuilt`` (setup +6.4 ps at SS, hold
+9.05 ps at FF, 43,526 placed cells) and every own check. But the abstract
differed from release 1.2's in 100 pins (``make compare_views``)::

   views:   DIFFERENT pin axi_aclk shapes [('M5', (28.896, 0.0, 28.92, 0.4))] against [('M5', (28.416, 0.0, 28.44, 0.4))]
   views: FAIL: 100 differences in size, pins or arcs

The floorplan sized its bands from the units' areas of the day, and the
Chien counters' reset gates moved the store band, and the AXI pin row
centred on it, 0.48 um west. The floorplan stage now takes each level's unit
areas from release 1.2's scan netlist (``flow/barcoo_rsd/frozen_areas``,
written by ``make freeze_areas`` on run 035's build, 5f338e9) and uses the
areas of the day only for the regions' starting density. From release 1.2's
scan netlists the changed stage wrote release 1.2's floorplan databases byte
for byte. From the new scan netlists it wrote the same bands, regions, macro
places, pins and die as release 1.2 at both levels, compared by a dump of
each database. Both levels were then built again from the floorplan on.

barcoo_rsd
----------

Setup at placement and after the tree was about as in release 1.1. The
Chien coefficients' step path now ends in the reset gate and held the worst
setup endpoint at global route (-34.6 ps in the first layout), which repair
then cleared. Register duplication kept three groups::

   register                                      bits  fanout copies    before     after     final  result
   u_engine0/delta[0]                               1     104      3     143.7     188.9     188.9  kept
   u_engine0/gamma                                  1     116      3     123.6     214.0     214.0  kept
   u_input/port_valid                               1      60      1      59.6      73.3      73.3  kept

The route stage's extraction read setup +37.0 ps and hold +11.3 ps, so no
ECO ran. Every check of the sign-off command passed but ``rebuilt``, whose
Liberty views differed from release 1.2's (the abstract was the same)::

   FAIL  rebuilt      1 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL barcoo_rsd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every own check passed (latency 280 in every codeword of nine runs, 12 chains
shifted, four-state on the RTL and on the final netlist 19 of 19, SLVT, cells,
floorplan, port registers, clock report), 10 passed and 1 failed with the
sign-off step. ``make views_commit`` then copied the views, and ``signoff run
signoff/barcoo_rsd.toml --record`` on the same build wrote the level's rows
of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 build
     - Release 1.2 (run 033)
   * - setup at SS, func and shift
     - +37.0 ps, +2328.6 ps
     - +23.6 ps, +2339.9 ps
   * - hold at FF, both modes
     - +11.3 ps
     - +9.2 ps
   * - static IR drop, worse rail
     - 2.50% (17.5 mV, VSS)
     - 1.98% (13.8 mV, VDD)
   * - power at the workload, SRAMs, leakage at TT
     - 35.9 mW, 15.9 mW, 0.79 mW
     - 36.0 mW, 15.9 mW, 0.79 mW
   * - wire
     - 233,514 um
     - 233,750 um
   * - placed cells without taps, with taps, synthesized
     - 43,628, 45,611, 40,088
     - 43,613, 45,596, 40,233
   * - clock skew at SS, mean insertion, registers
     - 25.7 ps, 224.2 ps, 4,830
     - 24.8 ps, 222.9 ps, 4,824
   * - SLVT share
     - 19.2%
     - 20.2%
   * - mutants (all, control), coverage
     - 29 of 30, 17 of 20, 100% of lines and branches
     - 29 of 30, 17 of 20, 100%

The worst static drop moved to a VSS rail stub beside the store SRAMs'
clock buffers at (61.1, 65.3) um, where the rows are cut by the macro halo;
it is within the 3% limit and was not changed.

Second build of both levels
---------------------------

The machine of the first build stopped while ``barcoo_rsd_x2`` was in
detailed routing, and its build folder was lost. ``make signoff`` and ``make
signoff DESIGN=barcoo_rsd_x2`` then ran again side by side from an empty
build folder at 5f338e9, with the views and rows above in the tree.

``barcoo_rsd`` rebuilt the first build's figures (setup +37.0 ps, hold
+11.3 ps, 35.9 mW, 233,514 um of wire, 40,088 synthesized cells), and its
views equalled those written by the first build::

   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff barcoo_rsd: 11 passed, 0 failed

``barcoo_rsd_x2`` reached the final layout (setup +15.9 ps at SS, hold
+9.6 ps at FF after the ECO stage added six hold and two slew buffers, 42.6 mW, 299,840 um of wire,
49,510 synthesized cells) and passed ten of its eleven own checks, the
four-state run on its final netlist among them (19 passed, 0 failed). The
sign-off command failed ``rtl`` and ``rebuilt`` (its committed views are
still release 1.2's)::

   FAIL  rtl          5 of 6 items passed, 305 s
           fail registers: 306 of 5405 registers' next states differ from the RTL: g_engine1.u_engine1.delta[1][0], ...
           note: 64 registers of the RTL have no partner: u_engine0.delta[6][6], ...
           note: 187 registers of the final netlist have no partner: g_engine1.u_engine1.delta[0][10], ...
   PASS  equiv        6 of 6 items passed, 214 s
   SIGNOFF FAIL barcoo_rsd_x2 (not signed off): 28 passed; failed: rtl, rebuilt

The register duplication kept four groups::

   register                                      bits  fanout copies    before     after     final  result
   g_engine1.u_engine1/delta[0]                     1     128      3     142.1     240.8     240.8  kept
   g_engine1.u_engine1/gamma                        3     131      6     112.3     129.4     129.4  kept
   u_engine0/delta[0]                               1      82      3     140.7     255.7     255.7  kept
   u_input/port_valid                               1      63      1      61.2      83.6      83.6  kept

``equiv`` proves the final netlist equal to the synthesized one, so the
failure lies in how ``rtl`` pairs the netlist's registers with the RTL's.
The points it did not prove are the engines' ``delta``, ``theta`` and
``result_omega`` registers of both engines, which synthesis names in 64-bit
slices (``delta[0][10]``) where the RTL has one 8-bit symbol an element
(``delta[6][6]``), so ``rtl`` must pair them by function. The same check,
run with ``--only rtl`` on a scratch configuration that names each stage's
database in place of the final one, passed on the placed database and on
the duplication stage's, and failed in the same way from the scan stitch
on (stitch, tree, route and ECO databases). A second run on the final
database failed the same 306 registers. ``barcoo_rsd``'s netlist has the
same slice names and passed. The cause inside the pairing is not known.
The fix under way is to keep the RTL's register names through synthesis,
so that ``rtl`` pairs the engines' registers by name; it changes the
netlist of both levels, which are then built again.

Abstracts and timing models against release 1.2
-----------------------------------------------

``make compare_views`` (``scripts/compare_views.py``) reads each level's new
abstract and SS and FF models against release 1.2's committed copies (ef369a0).
It fails on a changed size, pin, layer, shape or arc set, and names every
port with an arc table that moved by more than 5 ps, at the table entry
that moved most. It was seen to fail on an abstract with its layer lines
removed and on a missing model, and it passed on run 035's build against
release 1.2.

``barcoo_rsd``: the size (149.094 x 95.04 um) and all 233 pins' names,
directions, layers and shapes are those of release 1.2. 37 ports moved by
more than 5 ps at SS and 18 at FF. At SS (release 1.2, then release 1.3)::

   scan_out[7]        rising_edge cell_rise to axi_aclk: 636.1 -> 678.2 ps (+42.1)
   scan_out[6]        rising_edge cell_rise to clk: 476.7 -> 438.4 ps (-38.3)
   rst_n              setup_rising fall_constraint to axi_aclk: 95.0 -> 69.1 ps (-25.9)
   axi_arvalid        setup_rising fall_constraint to axi_aclk: 41.7 -> 20.6 ps (-21.1)
   axi_araddr[7]      hold_rising rise_constraint to axi_aclk: 131.9 -> 112.4 ps (-19.5)
   in_hard[20]        setup_rising fall_constraint to clk: -65.4 -> -84.1 ps (-18.7)
   scan_out[3]        rising_edge cell_rise to clk: 458.2 -> 476.7 ps (+18.5)
   scan_in[9]         setup_rising fall_constraint to clk: -73.3 -> -90.0 ps (-16.7)
   scan_out[11]       rising_edge cell_rise to clk: 620.4 -> 634.6 ps (+14.3)
   scan_out[4]        rising_edge cell_rise to clk: 484.2 -> 470.5 ps (-13.7)
   scan_out[2]        rising_edge cell_rise to clk: 447.6 -> 460.3 ps (+12.7)
   axi_araddr[6]      hold_rising rise_constraint to axi_aclk: 127.5 -> 115.1 ps (-12.4)
   scan_in[0]         setup_rising fall_constraint to clk: -76.2 -> -87.8 ps (-11.5)
   scan_in[8]         setup_rising fall_constraint to clk: -61.1 -> -72.3 ps (-11.2)
   axi_araddr[3]      hold_rising fall_constraint to axi_aclk: 88.7 -> 77.9 ps (-10.8)
   scan_in[10]        hold_rising rise_constraint to clk: 110.1 -> 120.8 ps (+10.7)
   axi_rresp[1]       rising_edge cell_fall to axi_aclk: 346.4 -> 357.1 ps (+10.6)
   scan_out[5]        rising_edge cell_rise to clk: 361.4 -> 351.4 ps (-10.1)
   out_winner[2]      rising_edge cell_fall to clk: 338.2 -> 348.1 ps (+10.0)
   scan_in[2]         hold_rising rise_constraint to clk: 113.5 -> 103.7 ps (-9.8)
   scan_out[8]        rising_edge cell_rise to clk: 468.9 -> 459.2 ps (-9.7)
   scan_out[0]        rising_edge cell_fall to clk: 428.2 -> 436.3 ps (+8.1)
   in_hard[29]        setup_rising rise_constraint to clk: -85.8 -> -77.8 ps (+8.0)
   out_data[23]       rising_edge cell_fall to clk: 303.7 -> 311.0 ps (+7.3)
   axi_rdata[12]      rising_edge cell_fall to axi_aclk: 364.8 -> 357.6 ps (-7.2)
   out_data[20]       rising_edge cell_fall to clk: 303.3 -> 310.4 ps (+7.1)
   scan_out[1]        rising_edge cell_rise to clk: 485.6 -> 478.9 ps (-6.7)
   axi_araddr[2]      setup_rising rise_constraint to axi_aclk: 136.9 -> 130.3 ps (-6.6)
   in_hard[30]        setup_rising rise_constraint to clk: -84.7 -> -78.5 ps (+6.2)
   in_valid           setup_rising rise_constraint to clk: -77.9 -> -71.9 ps (+6.1)
   in_weak[8]         setup_rising rise_constraint to clk: -80.9 -> -86.9 ps (-6.0)
   axi_rdata[24]      rising_edge cell_fall to axi_aclk: 358.1 -> 364.0 ps (+5.9)
   axi_rdata[8]       rising_edge cell_fall to axi_aclk: 353.9 -> 359.5 ps (+5.6)
   in_weak[5]         setup_rising rise_constraint to clk: -81.3 -> -86.7 ps (-5.3)
   axi_awready        rising_edge cell_fall to axi_aclk: 546.3 -> 551.6 ps (+5.3)
   axi_bready         hold_rising fall_constraint to axi_aclk: 120.3 -> 125.5 ps (+5.1)
   axi_rdata[29]      rising_edge cell_fall to axi_aclk: 353.4 -> 358.4 ps (+5.0)

At FF::

   rst_n              setup_rising fall_constraint to axi_aclk: 92.8 -> 61.2 ps (-31.6)
   scan_out[6]        rising_edge cell_fall to clk: 303.8 -> 283.6 ps (-20.2)
   scan_out[7]        rising_edge cell_fall to axi_aclk: 275.8 -> 295.4 ps (+19.5)
   axi_arvalid        setup_rising rise_constraint to axi_aclk: 18.6 -> 6.1 ps (-12.5)
   axi_araddr[7]      hold_rising rise_constraint to axi_aclk: 74.5 -> 63.3 ps (-11.2)
   axi_araddr[3]      hold_rising fall_constraint to axi_aclk: 49.3 -> 39.9 ps (-9.5)
   scan_out[3]        rising_edge cell_fall to clk: 294.4 -> 303.5 ps (+9.1)
   scan_out[11]       rising_edge cell_fall to clk: 271.4 -> 280.4 ps (+9.1)
   in_hard[20]        setup_rising fall_constraint to clk: -55.0 -> -63.9 ps (-8.9)
   scan_in[9]         hold_rising fall_constraint to clk: 79.4 -> 88.0 ps (+8.6)
   scan_out[0]        rising_edge cell_fall to clk: 332.7 -> 341.3 ps (+8.5)
   scan_out[2]        rising_edge cell_fall to clk: 288.2 -> 295.6 ps (+7.4)
   scan_out[8]        rising_edge cell_fall to clk: 300.4 -> 294.1 ps (-6.3)
   axi_araddr[6]      hold_rising rise_constraint to axi_aclk: 71.3 -> 65.2 ps (-6.1)
   clk                max_clock_tree_path cell_fall to -: 141.1 -> 146.9 ps (+5.8)
   scan_in[10]        setup_rising fall_constraint to clk: -60.4 -> -66.2 ps (-5.8)
   scan_in[2]         setup_rising fall_constraint to clk: -61.5 -> -55.9 ps (+5.6)
   out_winner[2]      rising_edge cell_rise to clk: 199.9 -> 205.4 ps (+5.4)

The scan ports moved most, since the chains are stitched by place after
placement and their end registers moved. No arc was added or lost.
