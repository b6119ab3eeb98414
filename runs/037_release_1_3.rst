Release 1.3
===========

This run finds why the sign-off check ``rtl`` failed on ``barcoo_rsd_x2``
in run 036, fixes it in synthesis, builds both levels again, and makes
release 1.3 from a clean checkout. The RTL is that of 4812142 throughout.

Register names through synthesis
--------------------------------

``read_slang`` reads the engine's unpacked arrays ``delta`` and ``theta``
(25 symbols of 8 bits each) as memories. Synthesis ran ``synth``'s coarse
step, whose ``memory_share`` merges write ports at adjacent addresses into
wide ones, and ``opt_mem_widen`` then made each array four words of 64
bits. After the memories were mapped to flops, bit 3 of ``delta[6]`` was
named ``delta[0][51]``. The sign-off check ``rtl`` maps each memory to one
register a word (its own ``memory_collect`` and ``memory_map``), so it
looks for ``delta[6][3]``, finds no register of that name, and pairs the
engines' registers by function. That pairing held on the placed and
duplication databases and failed from the scan stitch on (run 036).

``flow/synth.tcl`` now runs ``synth``'s coarse step in its own words with
``memory -nomap -nowiden``, so that no two words are merged and every flop
keeps the RTL's name. Against the synthesis of run 036:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``barcoo_rsd`` cells
     - ``barcoo_rsd_x2`` cells
     - engines' cells at two engines
     - ``delta`` flop names
   * - run 036
     - 40,093
     - 49,515
     - 8,429 and 8,282
     - ``delta[0][0]`` to ``delta[3][63]``
   * - ``memory -nowiden`` (this run)
     - 40,260
     - 49,525
     - 8,319 and 8,336
     - ``delta[0][0]`` to ``delta[24][7]``

The flops are the same 5,443 at two engines.

Two other ways were tried on scratch builds and not taken: mapping the
memories to flops before ``synth`` (52,008 cells, 1,138 more in each engine,
where the early mapping left write multiplexers that the coarse step no
longer folded), and ``read_slang --no-implicit-memories`` (49,805 cells,
flops named ``delta[0]`` to ``delta[199]``, which the check's per-word names
do not match either).

With the new synthesis, ``signoff run ... --only rtl`` on a scratch
configuration that names the derivative's scan-stitch database in place of
the final one passed, where run 036 failed::

   PASS  rtl          7 of 7 items passed, 370 s
           note: compared only with scan_en = 0
           note: not a full proof: 2 of 16787 compare points rest on 20000 random cycles (u_chien4.metric_total[4], u_chien6.metric_total[4])

The cause inside the check's pairing by function was not found; with the
names kept, the check no longer needs it for these registers.

Build of both levels
--------------------

``make signoff`` and ``make signoff DESIGN=barcoo_rsd_x2`` ran side by side
in /work/main at c60c590 from an empty build folder, at 8 and 7 threads.
The flow took 28 minutes for ``barcoo_rsd`` and 41 for ``barcoo_rsd_x2``,
and the sign-off steps 14 and 13 more. Neither level needed the ECO stage
(``No ECO needed`` on the extracted timing of the route stage). Every check
of the sign-off command passed on both levels, ``rtl`` on ``barcoo_rsd_x2``
included, but ``rebuilt`` and ``record``, since the committed views and rows
were still those of run 036 and release 1.2::

   PASS  rtl          7 of 7 items passed, 468 s
           note: compared only with scan_en = 0
           note: not a full proof: 4 of 16787 compare points rest on 20000 random cycles (u_chien7.count_root[3], u_chien6.count_root[3], u_chien7.metric_total[4] and 1 more)
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.011499, recorded as 0.032246 (within 0.0178)
   SIGNOFF FAIL barcoo_rsd_x2 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every own check passed on both levels (10 passed, 1 failed, the failed step
being the sign-off run), the four-state run on the final netlist among them
(19 passed, 0 failed each). ``make views_commit`` then copied both levels'
views, of which only the timing models changed (the abstracts equal the
committed ones), and ``signoff run signoff/LEVEL.toml --record`` on the same
build wrote both levels' rows of ``runs/signoff.csv``::

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barcoo_rsd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barcoo_rsd_x2: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``barcoo_rsd``
     - ``barcoo_rsd_x2``
   * - setup at SS, func and shift
     - +1.3 ps, +2326.6 ps (run 036: +37.0 ps)
     - +11.5 ps, +2336.0 ps (run 036: +15.9 ps)
   * - hold at FF, both modes
     - +10.7 ps
     - +9.8 ps
   * - static IR drop, VDD and VSS
     - 1.76%, 1.94% (13.6 mV)
     - 1.82% (12.8 mV), 1.67%
   * - power at the workload, SRAMs, leakage at TT
     - 35.9 mW, 15.9 mW, 0.79 mW
     - 42.7 mW, 15.9 mW, 0.82 mW
   * - wire
     - 234,211 um
     - 303,517 um
   * - placed cells without taps, with taps, synthesized
     - 43,827, 45,810, 40,255
     - 53,197, 55,454, 49,520
   * - clock skew at SS, mean insertion, registers (``make clock_report``)
     - 21.8 ps, 222.9 ps, 4,824
     - 38.5 ps, 229.8 ps, 5,406
   * - SLVT share
     - 19.9%
     - 19.3%
   * - mutants (all, control), coverage
     - 29 of 30, 17 of 20, 100% of lines and branches
     - 30 of 30, 18 of 20, 100%

``barcoo_rsd``'s worst setup path runs from the sequencer's ``pass_start`` to
a term of ``u_chien0``::

   u_sequencer/pass_start$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   0.3212
   u_sequencer/_447_/Y (INVx4_ASAP7_75t_L)                       0.3501
   load_slew3436/Y ... u_chien0/load_slew3430/Y (seven BUFx16f and BUFx24 in series)   0.7923
   u_chien0/_1981_/Y (INVx1_ASAP7_75t_SL)                        0.8986
   ...
   u_chien0/g_lane[0].term[28]$_SDFF_PN0_/D                      1.0652
                                        0.0013   slack (MET)

The register's output feeds an inverter, and repair buffered the
inverter's net as a chain of seven large buffers, each taking 27 to 32
loads and adding 39 to 77 ps. The duplication stage counts a register's loads only
through buffers, so it saw two loads on ``pass_start`` and did not copy it.
The path meets its constraint, and the flow was not changed for it in this
release. The next paths in the check's report have 5.4, 14.5, 15.4 and 16.1 ps.
``barcoo_rsd_x2``'s worst path runs from the input stage's ``port_valid`` to
the syndrome unit, whose duplication was tried and undone (91.5 ps after
repair against 89.0 before, 83.5 in the database written).

The register duplication kept::

   barcoo_rsd
   u_input/port_valid                               1      60      1      62.8      73.8      73.8  kept
   barcoo_rsd_x2
   g_engine1.u_engine1/delta[0]                     4     129     12      66.6     174.6     174.6  kept
   g_engine1.u_engine1/gamma                        1     104      3      88.5     162.3     162.3  kept
   u_engine0/delta[0]                               1      80      3     125.5     236.7     236.7  kept
   u_engine0/gamma                                  2     105      6     129.0     203.4     203.4  kept
   u_input/port_valid                               1      63      1      89.0      91.5      83.5  undone

Abstracts and timing models against release 1.2
-----------------------------------------------

``make compare_views`` compared the table values position by position, so
a table whose indexes differ between the two models was read at different
loads. The model writer takes an output's load index from the cell that
drives it, and eight tables of each level's new models have other indexes
than release 1.2's (``axi_wready`` and ``axi_awready`` now have a smaller
driver). ``scripts/compare_views.py`` now reads each table at its own or
its template's indexes and, where they differ, interpolates the new table
at the release's points that lie inside its indexes. On release 1.2's
models against themselves it finds nothing; on a copy whose
``axi_wready`` transition table had its loads doubled it names that port
(``311.2 -> 159.8 ps`` at 737.28 fF, the release's value at 368.64 fF);
on a copy whose table has loads from 2,000 fF up it fails::

   views:   DIFFERENT arc axi_wready/axi_aclk/rising_edge/rise_transition has no point of the release's inside the new indexes
   views: FAIL: 1 differences in size, pins or arcs

Run 036's lists of ``barcoo_rsd`` are unchanged by the fix, since none of
that build's tables had other indexes.

Both levels' abstracts are release 1.2's: the same size (149.094 x 95.04 um
and 160.596 x 102.06 um) and the same 233 pins with their directions, layers
and shapes. No arc was added or lost. The ports with an arc that moved by
more than 5 ps are below (release 1.2, then release 1.3; a load or
transition point in fF or ps where the table has one).

``barcoo_rsd`` at SS, 62 ports::

   axi_wready         rising_edge rise_transition to axi_aclk at 184.32: 152.8 -> 436.7 ps (+283.8)
   axi_awready        rising_edge rise_transition to axi_aclk at 368.64: 281.1 -> 562.2 ps (+281.0)
   axi_arvalid        setup_rising fall_constraint to axi_aclk: 41.7 -> -29.9 ps (-71.6)
   axi_aresetn        setup_rising fall_constraint to axi_aclk: -35.7 -> 17.6 ps (+53.3)
   axi_awaddr[2]      setup_rising fall_constraint to axi_aclk: -15.9 -> 33.4 ps (+49.3)
   rst_n              hold_rising rise_constraint to axi_aclk: 44.3 -> -2.8 ps (-47.1)
   axi_awaddr[4]      hold_rising rise_constraint to axi_aclk: 103.7 -> 143.0 ps (+39.3)
   axi_wvalid         setup_rising fall_constraint to axi_aclk: 36.3 -> 72.9 ps (+36.5)
   axi_araddr[2]      setup_rising rise_constraint to axi_aclk: 136.9 -> 101.9 ps (-35.0)
   axi_araddr[6]      setup_rising fall_constraint to axi_aclk: 84.9 -> 50.8 ps (-34.1)
   axi_awaddr[6]      setup_rising rise_constraint to axi_aclk: 12.2 -> 44.1 ps (+31.9)
   axi_araddr[7]      setup_rising fall_constraint to axi_aclk: 82.2 -> 51.0 ps (-31.2)
   axi_awaddr[3]      setup_rising rise_constraint to axi_aclk: -10.6 -> 20.1 ps (+30.7)
   axi_awaddr[7]      setup_rising rise_constraint to axi_aclk: 13.9 -> 43.5 ps (+29.5)
   axi_wdata[4]       setup_rising fall_constraint to axi_aclk: -102.6 -> -73.2 ps (+29.4)
   axi_araddr[3]      setup_rising rise_constraint to axi_aclk: 106.7 -> 135.0 ps (+28.3)
   axi_wdata[2]       setup_rising fall_constraint to axi_aclk: -108.9 -> -81.6 ps (+27.3)
   axi_wdata[3]       setup_rising fall_constraint to axi_aclk: -107.1 -> -80.5 ps (+26.6)
   axi_araddr[5]      setup_rising fall_constraint to axi_aclk: 78.1 -> 52.5 ps (-25.6)
   axi_bready         setup_rising rise_constraint to axi_aclk: -73.8 -> -98.4 ps (-24.6)
   axi_wdata[1]       setup_rising fall_constraint to axi_aclk: -97.7 -> -73.5 ps (+24.2)
   scan_out[7]        rising_edge cell_rise to axi_aclk at 1.44: 404.4 -> 380.2 ps (-24.1)
   axi_wdata[0]       setup_rising fall_constraint to axi_aclk: -96.8 -> -74.2 ps (+22.6)
   scan_out[11]       rising_edge cell_rise to clk at 46.08: 503.3 -> 480.9 ps (-22.4)
   axi_wstrb[0]       setup_rising fall_constraint to axi_aclk: 0.4 -> 22.5 ps (+22.0)
   axi_awaddr[5]      setup_rising fall_constraint to axi_aclk: 34.7 -> 13.5 ps (-21.2)
   axi_araddr[4]      setup_rising fall_constraint to axi_aclk: 157.8 -> 136.6 ps (-21.2)
   scan_in[3]         setup_rising fall_constraint to clk: -83.8 -> -63.5 ps (+20.3)
   scan_out[3]        rising_edge cell_rise to clk at 46.08: 458.2 -> 478.2 ps (+20.0)
   axi_rresp[1]       rising_edge cell_fall to axi_aclk at 11.52: 346.4 -> 366.0 ps (+19.6)
   in_hard[25]        setup_rising fall_constraint to clk: -81.2 -> -62.3 ps (+18.9)
   scan_in[1]         setup_rising fall_constraint to clk: -80.0 -> -62.0 ps (+18.0)
   scan_in[8]         setup_rising fall_constraint to clk: -61.1 -> -78.7 ps (-17.6)
   scan_out[2]        rising_edge cell_rise to clk at 46.08: 447.6 -> 465.2 ps (+17.6)
   scan_in[9]         setup_rising fall_constraint to clk: -73.3 -> -89.3 ps (-16.0)
   in_weak[11]        setup_rising fall_constraint to clk: -81.7 -> -66.1 ps (+15.6)
   scan_out[1]        rising_edge cell_rise to clk at 92.16: 602.7 -> 618.1 ps (+15.3)
   axi_awvalid        setup_rising rise_constraint to axi_aclk: 45.0 -> 59.9 ps (+14.9)
   axi_rdata[18]      rising_edge cell_fall to axi_aclk at 11.52: 360.0 -> 346.0 ps (-14.0)
   scan_out[6]        rising_edge cell_rise to clk at 46.08: 476.7 -> 464.9 ps (-11.8)
   axi_rdata[6]       rising_edge cell_fall to axi_aclk at 11.52: 360.4 -> 349.5 ps (-10.9)
   out_winner[1]      rising_edge cell_fall to clk at 11.52: 345.9 -> 335.8 ps (-10.0)
   axi_rdata[17]      rising_edge cell_fall to axi_aclk at 11.52: 346.0 -> 354.7 ps (+8.7)
   axi_rdata[7]       rising_edge cell_fall to axi_aclk at 11.52: 357.6 -> 349.5 ps (-8.1)
   in_weak[0]         setup_rising rise_constraint to clk: -88.3 -> -80.4 ps (+7.9)
   out_fail           rising_edge cell_fall to clk at 11.52: 341.5 -> 333.7 ps (-7.8)
   in_weak[6]         setup_rising rise_constraint to clk: -89.0 -> -81.2 ps (+7.8)
   scan_out[8]        rising_edge cell_rise to clk at 46.08: 468.9 -> 476.5 ps (+7.6)
   out_data[22]       rising_edge cell_fall to clk at 5.76: 308.0 -> 300.6 ps (-7.4)
   axi_bresp[1]       rising_edge cell_fall to axi_aclk at 11.52: 363.9 -> 356.7 ps (-7.2)
   in_start           hold_rising rise_constraint to clk: 101.8 -> 108.8 ps (+7.1)
   in_weak[4]         setup_rising rise_constraint to clk: -85.9 -> -79.1 ps (+6.8)
   out_data[0]        rising_edge cell_fall to clk at 5.76: 308.7 -> 302.0 ps (-6.7)
   scan_in[10]        hold_rising rise_constraint to clk: 110.1 -> 116.4 ps (+6.3)
   in_weak[1]         setup_rising rise_constraint to clk: -82.9 -> -76.6 ps (+6.2)
   axi_rdata[8]       rising_edge cell_fall to axi_aclk at 11.52: 353.9 -> 360.0 ps (+6.1)
   scan_out[5]        rising_edge cell_rise to clk at 46.08: 449.0 -> 442.9 ps (-6.1)
   axi_rdata[12]      rising_edge cell_fall to axi_aclk at 11.52: 364.8 -> 358.9 ps (-5.9)
   out_data[18]       rising_edge cell_fall to clk at 5.76: 308.3 -> 302.8 ps (-5.4)
   scan_in[2]         hold_rising rise_constraint to clk: 113.5 -> 108.1 ps (-5.4)
   axi_rdata[24]      rising_edge cell_fall to axi_aclk at 11.52: 358.1 -> 352.8 ps (-5.3)
   in_weak[8]         setup_rising rise_constraint to clk: -80.9 -> -85.9 ps (-5.0)

``barcoo_rsd`` at FF, 44 ports::

   axi_wready         rising_edge rise_transition to axi_aclk at 184.32: 86.1 -> 206.5 ps (+120.3)
   axi_awready        rising_edge rise_transition to axi_aclk at 368.64: 159.6 -> 275.9 ps (+116.3)
   axi_arvalid        setup_rising fall_constraint to axi_aclk: 22.6 -> -18.6 ps (-41.3)
   axi_aresetn        setup_rising fall_constraint to axi_aclk: -22.5 -> 5.0 ps (+27.4)
   axi_awaddr[2]      setup_rising fall_constraint to axi_aclk: -11.7 -> 15.0 ps (+26.7)
   axi_araddr[3]      setup_rising rise_constraint to axi_aclk: 59.2 -> 85.8 ps (+26.7)
   rst_n              hold_rising rise_constraint to axi_aclk: -2.5 -> -28.0 ps (-25.5)
   axi_awaddr[4]      hold_rising rise_constraint to axi_aclk: 62.4 -> 82.2 ps (+19.8)
   axi_araddr[2]      hold_rising rise_constraint to axi_aclk: 50.4 -> 68.8 ps (+18.5)
   axi_awaddr[6]      setup_rising rise_constraint to axi_aclk: 6.1 -> 23.8 ps (+17.7)
   axi_araddr[6]      setup_rising fall_constraint to axi_aclk: 43.5 -> 26.1 ps (-17.4)
   axi_wvalid         setup_rising fall_constraint to axi_aclk: 17.7 -> 34.4 ps (+16.7)
   axi_awaddr[7]      setup_rising rise_constraint to axi_aclk: 7.0 -> 23.1 ps (+16.0)
   axi_wdata[1]       setup_rising fall_constraint to axi_aclk: -63.2 -> -47.4 ps (+15.8)
   axi_wdata[4]       setup_rising fall_constraint to axi_aclk: -64.1 -> -49.1 ps (+15.0)
   axi_wdata[0]       setup_rising fall_constraint to axi_aclk: -62.7 -> -47.9 ps (+14.8)
   axi_araddr[7]      setup_rising fall_constraint to axi_aclk: 41.0 -> 26.4 ps (-14.6)
   axi_wdata[2]       setup_rising fall_constraint to axi_aclk: -68.2 -> -53.7 ps (+14.6)
   axi_wdata[3]       setup_rising fall_constraint to axi_aclk: -67.4 -> -53.1 ps (+14.3)
   scan_out[7]        rising_edge cell_rise to axi_aclk at 1.44: 226.9 -> 212.8 ps (-14.0)
   axi_araddr[5]      setup_rising fall_constraint to axi_aclk: 40.2 -> 26.8 ps (-13.3)
   axi_awaddr[5]      setup_rising fall_constraint to axi_aclk: 12.8 -> 0.2 ps (-12.6)
   axi_awaddr[3]      setup_rising rise_constraint to axi_aclk: -3.3 -> 8.4 ps (+11.8)
   axi_bready         setup_rising rise_constraint to axi_aclk: -47.0 -> -58.8 ps (-11.8)
   axi_araddr[4]      hold_rising fall_constraint to axi_aclk: 43.0 -> 54.2 ps (+11.2)
   scan_out[3]        rising_edge cell_fall to clk at 92.16: 294.4 -> 305.3 ps (+10.9)
   axi_wstrb[0]       setup_rising fall_constraint to axi_aclk: -2.8 -> 7.8 ps (+10.7)
   scan_out[11]       rising_edge cell_fall to clk at 92.16: 318.7 -> 308.6 ps (-10.1)
   scan_out[2]        rising_edge cell_fall to clk at 92.16: 288.2 -> 298.1 ps (+9.9)
   scan_in[3]         setup_rising fall_constraint to clk: -61.5 -> -51.7 ps (+9.7)
   axi_rresp[1]       rising_edge cell_rise to axi_aclk at 11.52: 194.8 -> 203.9 ps (+9.1)
   scan_in[0]         setup_rising fall_constraint to clk: -49.7 -> -40.7 ps (+9.0)
   scan_in[1]         setup_rising fall_constraint to clk: -59.9 -> -50.9 ps (+9.0)
   in_hard[25]        setup_rising fall_constraint to clk: -62.5 -> -53.8 ps (+8.8)
   scan_out[1]        rising_edge cell_fall to clk at 92.16: 310.1 -> 318.2 ps (+8.2)
   scan_in[8]         setup_rising fall_constraint to clk: -52.5 -> -59.8 ps (-7.3)
   axi_rdata[18]      rising_edge cell_rise to axi_aclk at 11.52: 201.3 -> 194.3 ps (-7.0)
   in_weak[11]        setup_rising fall_constraint to clk: -63.1 -> -56.3 ps (+6.8)
   scan_in[9]         setup_rising fall_constraint to clk: -56.5 -> -63.0 ps (-6.5)
   out_winner[1]      rising_edge cell_rise to clk at 11.52: 203.3 -> 197.0 ps (-6.4)
   axi_awvalid        hold_rising fall_constraint to axi_aclk: 82.4 -> 88.6 ps (+6.2)
   scan_out[6]        rising_edge cell_fall to clk at 92.16: 303.8 -> 297.7 ps (-6.2)
   in_start           hold_rising fall_constraint to clk: 79.4 -> 84.5 ps (+5.1)
   out_fail           rising_edge cell_rise to clk at 11.52: 200.5 -> 195.5 ps (-5.0)

``barcoo_rsd_x2`` at SS, 68 ports::

   axi_awready        rising_edge rise_transition to axi_aclk at 368.64: 281.8 -> 562.2 ps (+280.4)
   axi_wready         rising_edge rise_transition to axi_aclk at 184.32: 217.8 -> 436.7 ps (+218.9)
   axi_aresetn        setup_rising fall_constraint to axi_aclk: -69.1 -> -12.2 ps (+56.9)
   axi_awaddr[2]      setup_rising fall_constraint to axi_aclk: -31.7 -> 22.4 ps (+54.1)
   axi_awaddr[6]      setup_rising rise_constraint to axi_aclk: -31.0 -> 22.8 ps (+53.8)
   axi_araddr[4]      setup_rising fall_constraint to axi_aclk: 131.4 -> 78.2 ps (-53.2)
   axi_awaddr[7]      setup_rising rise_constraint to axi_aclk: -30.7 -> 21.9 ps (+52.6)
   scan_out[5]        rising_edge cell_rise to clk at 11.52: 330.8 -> 375.5 ps (+44.7)
   axi_awaddr[4]      setup_rising fall_constraint to axi_aclk: 35.7 -> -8.6 ps (-44.3)
   axi_awaddr[3]      setup_rising rise_constraint to axi_aclk: -37.7 -> 6.3 ps (+44.0)
   scan_out[10]       rising_edge cell_rise to clk at 92.16: 644.6 -> 610.8 ps (-33.7)
   axi_wdata[4]       setup_rising fall_constraint to axi_aclk: -128.4 -> -96.3 ps (+32.0)
   axi_araddr[2]      hold_rising fall_constraint to axi_aclk: 109.3 -> 140.5 ps (+31.3)
   axi_wvalid         setup_rising fall_constraint to axi_aclk: 11.8 -> 41.5 ps (+29.7)
   axi_araddr[5]      hold_rising rise_constraint to axi_aclk: 170.4 -> 143.2 ps (-27.2)
   rst_n              setup_rising fall_constraint to clk: 112.6 -> 138.1 ps (+25.5)
   scan_out[6]        rising_edge cell_fall to clk at 11.52: 362.0 -> 387.0 ps (+25.0)
   axi_awaddr[5]      setup_rising fall_constraint to axi_aclk: 15.4 -> -9.4 ps (-24.8)
   axi_wdata[3]       setup_rising fall_constraint to axi_aclk: -129.2 -> -104.9 ps (+24.4)
   axi_wdata[2]       setup_rising fall_constraint to axi_aclk: -129.6 -> -105.3 ps (+24.3)
   axi_wstrb[0]       setup_rising fall_constraint to axi_aclk: -26.3 -> -2.2 ps (+24.1)
   axi_araddr[6]      hold_rising fall_constraint to axi_aclk: 131.0 -> 107.0 ps (-24.0)
   axi_araddr[7]      hold_rising fall_constraint to axi_aclk: 130.0 -> 106.0 ps (-24.0)
   in_weak[7]         setup_rising fall_constraint to clk: -65.6 -> -89.4 ps (-23.8)
   axi_araddr[3]      hold_rising rise_constraint to axi_aclk: 126.3 -> 103.9 ps (-22.4)
   axi_arvalid        setup_rising rise_constraint to axi_aclk: 4.2 -> 26.1 ps (+22.0)
   scan_out[4]        rising_edge cell_rise to clk at 11.52: 363.8 -> 383.1 ps (+19.3)
   scan_out[8]        rising_edge cell_rise to clk at 46.08: 506.6 -> 487.5 ps (-19.1)
   scan_in[8]         setup_rising fall_constraint to clk: -79.7 -> -97.5 ps (-17.8)
   axi_rready         hold_rising rise_constraint to axi_aclk: 160.9 -> 143.7 ps (-17.2)
   in_hard[13]        setup_rising fall_constraint to clk: -88.2 -> -71.0 ps (+17.1)
   scan_in[1]         setup_rising fall_constraint to clk: -75.1 -> -91.5 ps (-16.4)
   scan_in[9]         setup_rising fall_constraint to clk: -76.6 -> -92.6 ps (-16.0)
   axi_wdata[0]       setup_rising fall_constraint to axi_aclk: -120.6 -> -105.2 ps (+15.3)
   axi_rdata[1]       rising_edge cell_fall to axi_aclk at 11.52: 368.2 -> 383.4 ps (+15.2)
   axi_wdata[1]       setup_rising fall_constraint to axi_aclk: -119.2 -> -104.0 ps (+15.1)
   axi_awvalid        hold_rising fall_constraint to axi_aclk: 147.4 -> 162.1 ps (+14.7)
   axi_rdata[13]      rising_edge cell_fall to axi_aclk at 11.52: 378.5 -> 392.8 ps (+14.3)
   axi_arready        rising_edge cell_fall to axi_aclk at 23.04: 412.1 -> 398.4 ps (-13.7)
   axi_rdata[6]       rising_edge cell_fall to axi_aclk at 11.52: 381.7 -> 370.0 ps (-11.8)
   scan_out[2]        rising_edge cell_rise to clk at 46.08: 467.1 -> 478.4 ps (+11.3)
   axi_rdata[8]       rising_edge cell_fall to axi_aclk at 11.52: 380.4 -> 369.5 ps (-10.8)
   scan_in[5]         hold_rising fall_constraint to clk: 114.9 -> 104.7 ps (-10.3)
   axi_rdata[18]      rising_edge cell_fall to axi_aclk at 11.52: 379.0 -> 369.3 ps (-9.7)
   scan_in[4]         setup_rising fall_constraint to clk: -94.2 -> -85.5 ps (+8.7)
   in_hard[26]        setup_rising rise_constraint to clk: -88.7 -> -80.3 ps (+8.3)
   scan_in[3]         hold_rising rise_constraint to clk: 107.4 -> 115.7 ps (+8.3)
   axi_rdata[0]       rising_edge cell_fall to axi_aclk at 11.52: 380.0 -> 371.8 ps (-8.2)
   in_valid           hold_rising fall_constraint to clk: 127.7 -> 119.6 ps (-8.1)
   scan_in[2]         hold_rising fall_constraint to clk: 104.4 -> 112.3 ps (+7.9)
   axi_rdata[25]      rising_edge cell_fall to axi_aclk at 11.52: 383.3 -> 375.7 ps (-7.6)
   out_data[22]       rising_edge cell_fall to clk at 5.76: 316.6 -> 309.0 ps (-7.6)
   in_weak[5]         setup_rising rise_constraint to clk: -87.0 -> -94.5 ps (-7.5)
   scan_in[10]        hold_rising fall_constraint to clk: 125.3 -> 117.8 ps (-7.5)
   scan_out[9]        rising_edge cell_rise to clk at 46.08: 489.9 -> 497.4 ps (+7.5)
   axi_rdata[7]       rising_edge cell_fall to axi_aclk at 5.76: 353.9 -> 346.4 ps (-7.5)
   in_start           setup_rising rise_constraint to clk: -86.3 -> -79.2 ps (+7.1)
   scan_out[1]        rising_edge cell_rise to clk at 92.16: 613.6 -> 620.1 ps (+6.5)
   in_weak[3]         setup_rising rise_constraint to clk: -84.9 -> -91.3 ps (-6.4)
   in_hard[28]        setup_rising rise_constraint to clk: -86.6 -> -80.2 ps (+6.4)
   axi_rdata[24]      rising_edge cell_fall to axi_aclk at 11.52: 381.0 -> 374.7 ps (-6.3)
   axi_rdata[9]       rising_edge cell_fall to axi_aclk at 11.52: 379.8 -> 385.6 ps (+5.9)
   scan_out[0]        rising_edge fall_transition to clk at 1.44: 18.2 -> 12.8 ps (-5.4)
   scan_in[7]         hold_rising fall_constraint to clk: 121.8 -> 116.5 ps (-5.3)
   axi_rdata[15]      rising_edge cell_fall to axi_aclk at 11.52: 381.8 -> 376.5 ps (-5.3)
   out_data[13]       rising_edge cell_rise to clk at 23.04: 403.8 -> 398.6 ps (-5.2)
   axi_bready         setup_rising rise_constraint to axi_aclk: -99.3 -> -104.4 ps (-5.1)
   axi_rdata[22]      rising_edge cell_fall to axi_aclk at 11.52: 381.8 -> 376.8 ps (-5.0)

``barcoo_rsd_x2`` at FF, 50 ports::

   axi_awready        rising_edge rise_transition to axi_aclk at 368.64: 159.9 -> 275.9 ps (+115.9)
   axi_wready         rising_edge rise_transition to axi_aclk at 184.32: 112.6 -> 206.5 ps (+93.8)
   axi_araddr[4]      setup_rising fall_constraint to axi_aclk: 75.5 -> 41.4 ps (-34.1)
   axi_aresetn        setup_rising fall_constraint to axi_aclk: -43.8 -> -14.4 ps (+29.3)
   axi_awaddr[6]      setup_rising rise_constraint to axi_aclk: -16.8 -> 12.3 ps (+29.1)
   axi_awaddr[2]      setup_rising fall_constraint to axi_aclk: -20.1 -> 8.3 ps (+28.4)
   axi_awaddr[7]      setup_rising rise_constraint to axi_aclk: -16.6 -> 11.6 ps (+28.1)
   scan_out[5]        rising_edge cell_fall to clk at 23.04: 202.7 -> 228.1 ps (+25.4)
   axi_awaddr[4]      setup_rising fall_constraint to axi_aclk: 12.2 -> -11.3 ps (-23.5)
   scan_out[10]       rising_edge cell_fall to clk at 46.08: 287.4 -> 267.1 ps (-20.3)
   rst_n              setup_rising fall_constraint to clk: 88.8 -> 108.9 ps (+20.2)
   axi_awaddr[3]      setup_rising rise_constraint to axi_aclk: -18.3 -> 1.4 ps (+19.7)
   axi_araddr[2]      hold_rising fall_constraint to axi_aclk: 65.2 -> 84.8 ps (+19.6)
   axi_wdata[4]       setup_rising fall_constraint to axi_aclk: -78.3 -> -62.5 ps (+15.8)
   scan_out[6]        rising_edge cell_fall to clk at 92.16: 292.9 -> 308.5 ps (+15.6)
   axi_araddr[5]      hold_rising rise_constraint to axi_aclk: 97.5 -> 82.9 ps (-14.5)
   axi_awaddr[5]      setup_rising fall_constraint to axi_aclk: 2.2 -> -11.6 ps (-13.8)
   axi_wdata[3]       setup_rising fall_constraint to axi_aclk: -79.2 -> -65.9 ps (+13.3)
   axi_wdata[2]       setup_rising fall_constraint to axi_aclk: -79.4 -> -66.1 ps (+13.3)
   axi_wvalid         setup_rising fall_constraint to axi_aclk: 5.3 -> 18.3 ps (+12.9)
   axi_araddr[6]      hold_rising fall_constraint to axi_aclk: 76.9 -> 64.1 ps (-12.7)
   in_weak[7]         hold_rising fall_constraint to clk: 77.8 -> 90.3 ps (+12.5)
   axi_araddr[7]      hold_rising fall_constraint to axi_aclk: 76.1 -> 63.7 ps (-12.4)
   axi_araddr[3]      setup_rising fall_constraint to axi_aclk: 32.7 -> 44.4 ps (+11.7)
   axi_wstrb[0]       setup_rising fall_constraint to axi_aclk: -15.9 -> -4.8 ps (+11.1)
   axi_wdata[1]       setup_rising fall_constraint to axi_aclk: -74.4 -> -63.8 ps (+10.6)
   axi_arvalid        setup_rising rise_constraint to axi_aclk: -0.5 -> 10.0 ps (+10.5)
   axi_wdata[0]       setup_rising fall_constraint to axi_aclk: -75.0 -> -64.6 ps (+10.4)
   scan_out[4]        rising_edge cell_fall to clk at 23.04: 221.5 -> 231.3 ps (+9.8)
   axi_rready         hold_rising rise_constraint to axi_aclk: 94.9 -> 85.4 ps (-9.5)
   scan_in[8]         setup_rising fall_constraint to clk: -59.1 -> -68.1 ps (-9.0)
   scan_in[9]         setup_rising fall_constraint to clk: -57.9 -> -66.5 ps (-8.6)
   in_hard[13]        setup_rising fall_constraint to clk: -67.6 -> -59.2 ps (+8.4)
   axi_awvalid        hold_rising fall_constraint to axi_aclk: 88.0 -> 96.1 ps (+8.1)
   axi_arready        rising_edge cell_rise to axi_aclk at 1.44: 209.3 -> 201.6 ps (-7.7)
   scan_out[8]        rising_edge cell_fall to clk at 92.16: 318.3 -> 310.6 ps (-7.6)
   scan_in[1]         setup_rising fall_constraint to clk: -59.8 -> -67.4 ps (-7.6)
   scan_out[0]        rising_edge cell_fall to clk at 46.08: 281.5 -> 274.2 ps (-7.4)
   axi_rdata[1]       rising_edge cell_rise to axi_aclk at 11.52: 206.9 -> 214.0 ps (+7.1)
   axi_rdata[13]      rising_edge cell_rise to axi_aclk at 11.52: 211.2 -> 218.0 ps (+6.7)
   in_valid           setup_rising rise_constraint to clk: -67.0 -> -60.4 ps (+6.6)
   axi_rdata[6]       rising_edge cell_rise to axi_aclk at 11.52: 213.6 -> 207.4 ps (-6.2)
   axi_rdata[8]       rising_edge cell_rise to axi_aclk at 11.52: 212.7 -> 207.1 ps (-5.6)
   scan_in[10]        hold_rising fall_constraint to clk: 90.6 -> 85.2 ps (-5.4)
   axi_rdata[18]      rising_edge cell_rise to axi_aclk at 11.52: 211.8 -> 206.4 ps (-5.4)
   out_data[22]       rising_edge cell_rise to clk at 5.76: 188.1 -> 182.8 ps (-5.3)
   scan_out[2]        rising_edge cell_fall to clk at 92.16: 302.3 -> 307.6 ps (+5.3)
   scan_out[9]        rising_edge cell_fall to clk at 92.16: 309.7 -> 315.0 ps (+5.3)
   axi_rdata[0]       rising_edge cell_rise to axi_aclk at 11.52: 212.9 -> 207.8 ps (-5.2)
   scan_in[3]         hold_rising rise_constraint to clk: 74.1 -> 79.1 ps (+5.1)

The AXI inputs' setup and hold arcs moved most; with them, every AXI port
keeps more than 500 ps of its 888 ps budget (``scripts/check_views.sh``). The two AXI
ready outputs' transitions moved by over 100 ps at loads of 184 fF and
more, far above the 5 fF that the port table allows.

Release run
-----------

Release 1.3 is commit 7144431, which holds the views and rows above.
``git clone`` of /work/main at that commit into a new folder, with the
locked limits, bench and vectors copied in beside it and ``build`` linked
to an empty folder, then ``make signoff`` and ``make signoff
DESIGN=barcoo_rsd_x2`` side by side at 8 and 7 threads. The flow took 22
minutes for ``barcoo_rsd`` and 32 for ``barcoo_rsd_x2``, and the sign-off
steps 12 and 15 more::

   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff barcoo_rsd: failed steps: none
   signoff barcoo_rsd: 11 passed, 0 failed
   SIGNOFF PASS barcoo_rsd_x2: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff barcoo_rsd_x2: failed steps: none
   signoff barcoo_rsd_x2: 11 passed, 0 failed

The release build wrote the synthesized netlists, final databases and
views of the build above byte for byte at both levels (sha256 of
``1_synth.v``, ``6_final.odb``, the abstracts and both timing models). The
GDS files have the same records and differ only in the date fields of
their library and cell headers, compared record by record.

``signoff run signoff/LEVEL.toml --release`` on that build, each with its
own ``--out``::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barcoo_rsd_x2: 30 passed; not applicable: frozen, antenna, levels, faults

Neither release run listed an open item; the release carries no pending
list.
