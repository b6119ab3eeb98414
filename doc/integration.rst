Integration notes
=================

``barcoo_rsd`` is a flat ASAP7 hard macro with one key-equation engine. An
instance decodes one RS(255,239) codeword of 255 eight-bit symbols every 128
cycles of the 1.125 GHz core clock, which is 255 x 8 bits x 1.125 GHz / 128
= 17.9 Gb/s, so you place eight instances for one OTU4 line. Each codeword
leaves a constant 280 cycles after its first symbol came in. The input
stream pins are on the west edge, the output stream pins on the east edge,
the AXI4-Lite pins at the centre of the south edge, and the clock, reset and
scan pins on the north edge, with ``clk`` at its centre. Place the block so
that its west edge faces the symbol demapper, which the input timing assumes
to abut it.

These notes describe ``barcoo_rsd`` of release 1.4: 43,803 standard cells
(45,786 with taps) on a die of 149.1 x 95.0 um, with the same abstract as
releases 1.1 to 1.3. The full-rate derivative ``barcoo_rsd_x2`` has its
own section below, and a chip that placed release 1.3 finds what it must
redo under Moving from release 1.3. Release 1.0 had the same ports,
register map, schedule and latency on a die of 159.5 x 101.3 um, so a chip
floorplan made for 1.0 takes the later releases with room to spare, but
its views must be replaced.

The abstract is 149.094 x 95.04 um. It obstructs every layer from M1 to M9 over
the whole block, so the chip routes nothing across it. Signal pins are on M4
(west and east) and M5 (north and south). ``VDD`` and ``VSS`` are the M9
straps of the block's mesh.

Clocks
------

Drive ``clk`` with the core clock (889 ps) and ``axi_aclk`` with the core
clock divided by two, with rising edges aligned. Both come from the chip's
clock controller. The block has no synchronizer, and every path between the
two clocks is timed as a single-cycle path of 889 ps.

Keep the skew between the ``clk`` and ``axi_aclk`` pins of each instance
within 20 ps, in every mode and at every corner. The block's constraints add
these 20 ps to the setup and hold uncertainty of every path between the two
clocks, and hold on those paths is met by 11.7 ps at FF
after them. The timing models show only port arcs, so chip-level timing
never sees these internal paths, and this limit is the only check that you
have on them.

The models give each clock pin the block's insertion delay as its minimum
and maximum clock tree path (165.7 to 236.7 ps for ``clk`` at SS). The
port budgets below count from the mean clock arrival at the block's
registers, so the chip's tree must balance each clock pin against its own
registers with that insertion delay, which a clock tree builder does when it
reads the models. The inputs' hold arcs include the insertion delay too (up
to 157.8 ps at SS), so a pin clocked together with the chip's
registers would miss hold on every input.

In scan shift, the clock controller drives both clock pins from one 200 MHz
test clock.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and synchronous to their own
clock, so you must assert and release each from a register of that clock.
Either can be asserted alone. A domain is in reset from the first edge that
samples its reset low until the first edge that samples it high, and no port
of that domain accepts a transfer meanwhile.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - What the block does meanwhile
   * - ``rst_n`` alone
     - Input beats are dropped and not counted. ``out_*`` are low from the
       first edge that samples ``rst_n`` low, and every codeword in flight
       is discarded. The counters clear. AXI accesses to core-domain
       registers complete with SLVERR, and the AXI domain, CONTROL
       included, works normally.
   * - ``axi_aresetn`` alone
     - The AXI ready and valid outputs are low and an access in progress is
       abandoned. CONTROL returns to 0 at the first edge that samples
       ``axi_aresetn`` low, so a start at that edge keeps the old mode and
       every later start gets 0. The core domain decodes on and keeps its
       counters.

An access in the first AXI cycle after ``axi_aresetn`` is sampled high is
taken at once, and a start sampled at the first edge that samples ``rst_n``
high is accepted. The details are in :doc:`interface`.

Scan
----

Every flop is a scan flop. The 12 chains run from ``scan_in[n]`` to
``scan_out[n]`` and hold 408 flops (chain 0) or 407 (chains 1 to 11). The few ``axi_clk``
flops end one chain behind a lockup latch (DLLx1), which is open while the
clock is low. The kit's scan flop has only an inverted output, so a chain of
odd length inverts its data.

``scan_en`` is sampled only at the rising edges of both clocks, by the scan
flops and by the enable latches of the clock gates. It must meet setup and
hold at those edges, and may change freely between them. Hold it low in
functional mode. Shift runs at up to 200 MHz, with 40% of the test clock for
the chip's paths to and from the scan pins in each direction. The timing
models are written for functional mode with ``scan_en`` low, so they carry
no arc for ``scan_en``, ``scan_in`` or ``scan_out``. Time shift with the
netlist, the SPEF and ``barcoo_rsd.shift.sdc``, which leaves ``scan_en``
free, so that it times ``scan_en`` to every scan flop and clock gate as
well as the shift and capture paths. Within that budget ``scan_en`` meets
setup by 1515.3 ps at SS and hold by 30.8 ps at FF (run 038).

Port timing and drive
---------------------

The block was closed with the budgets and drivers below. Input and output
delays count from the mean clock arrival at the block's registers of the
clock named.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Driver and load assumed
   * - ``in_*``
     - west
     - ``core_clk``
     - 355 ps
     -
     - BUFx4_ASAP7_75t_L
   * - ``out_*``
     - east
     - ``core_clk``
     -
     - 445 ps
     - 8 fF
   * - ``axi_*``
     - south
     - ``axi_clk``
     - 890 ps
     - 890 ps
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - ``core_clk``
     - 445 ps
     - 445 ps
     - BUFx4_ASAP7_75t_L, 5 fF

Every output is driven by a register of its own clock, through the
inverter or buffer that follows it, and no input reaches an output through
logic alone. Every input that the block reads drives a single buffer next to
its pin. The models carry no capacitance or transition limit on the pins, so
keep each output's load at or below the load in the table, or buffer it at
the pin.

At SS the worst setup arc of the ``in_*`` pins is -62.8 ps
against 889 - 355 = 534 ps, because every ``in_*`` pin ends in the input
stage's port registers, and the worst clock-to-output arc of the ``out_*``
pins at 8 fF is 342.6 ps against 889 - 445 = 444 ps.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power at the workload (typical corner)
     - 35.9 mW
     - sign-off power check, run 038
   * - of which the five SRAMs (estimate)
     - 15.9 mW
     - sign-off power check, run 038
   * - leakage at the typical corner
     - 0.78 mW
     - sign-off power check, run 038
   * - leakage at SS (0.63 V, 100 C)
     - 1.55 mW
     - ``barcoo_rsd_SS.lib``, run 038
   * - leakage at FF (0.77 V, 0 C)
     - 0.72 mW
     - ``barcoo_rsd_FF.lib``, run 038

The workload is the testbench's sustained run, one codeword every 128
cycles. The kit's SRAM Liberty is typical only, so every SRAM figure is an
estimate.

The supplies enter on the M9 straps ``VDD`` and ``VSS``. The block's static
drop is checked against 3% per rail with the mesh fed at its M9 pins and
each SRAM drawing the power of the kit's Liberty, about 3.2 mW, more than
the 1.5 mW that the requirements assume. It was 1.90% (13.3 mV) on ``VDD``
and 1.94% (13.6 mV) on ``VSS``. The chip's drop down to the block's M9 pins
adds to the block's own, so the chip's grid must leave room for it. If the
chip holds the whole path from bump to cell to 3% per rail, its own grid may
drop at most 1.06% (7.4 mV) down to the block's pins.

Hand-off views
--------------

``make views`` writes the views below under ``build/barcoo_rsd/views`` from
the block's final database, and ``scripts/check_views.sh`` checks them.
``make views DESIGN=barcoo_rsd_x2`` does the same for the derivative under
``build/barcoo_rsd_x2/views``, with the same file names. ``make
views_commit`` copies the abstract and both timing models into ``views/``
under the level's name, where they are committed, and the sign-off command's rebuilt
check holds the committed copies equal to the ones that it builds. The same
database gives byte-identical abstract and models.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``barcoo_rsd.gds``
     - layout, with the SRAMs as empty cells
   * - ``barcoo_rsd.lef``
     - abstract: outline, pins and obstructions (committed)
   * - ``barcoo_rsd.v``
     - netlist, without fill and tap cells
   * - ``barcoo_rsd.spef``
     - parasitics extracted from the layout
   * - ``barcoo_rsd_SS.lib``
     - timing model ``barcoo_rsd_ss`` at SS (0.63 V, 100 C), committed
   * - ``barcoo_rsd_FF.lib``
     - timing model ``barcoo_rsd_ff`` at FF (0.77 V, 0 C), committed
   * - ``barcoo_rsd.func.sdc``
     - constraints of functional mode
   * - ``barcoo_rsd.shift.sdc``
     - constraints of scan shift

Each timing model comes from a session that loads its own corner alone, with
the extracted parasitics and the functional constraints. The ports' driving
cells and loads are left out while a model is written, because the model
would count them into its arcs, so your own drivers and loads take their
place. The cell area is the block's outline, and the leakage is that of the
corner. Every arc counts from the clock pin and includes the block's clock
insertion delay.

The models do not carry the following, so chip-level timing must add or
check them itself:

- OCV derate and clock uncertainty. The models were written with the
  block's 5% derate and uncertainty in force, and the model writer leaves
  both out. Apply the chip's own.
- the paths between ``clk`` and ``axi_aclk`` inside the block (see Clocks);
- scan shift and the scan ports (see Scan);
- capacitance and transition limits on the pins;
- antenna figures on the abstract's pins, so the chip's antenna check sees
  only its own side of each net that crosses the block's edge;
- SRAM timing beyond the kit's typical-only Liberty, which the block's own
  timing derates by 10%.

Both SDC files source ``sdc.tcl`` of the sign-off installation, which
defines ``at_mean_arrival``. To read them elsewhere, define that command
with the same meaning.

Full-rate derivative
--------------------

``barcoo_rsd_x2`` is the same RTL built with two key-equation engines. It
has the same ports, pin edges, register map, clocks, resets, scan chains and
port budgets as ``barcoo_rsd``, and everything above applies to it, with
these differences. It accepts one codeword every 64 cycles (35.9 Gb/s), so
four instances serve one OTU4 line, and each codeword leaves a constant 224
cycles after its first symbol came in. STATUS bits 9 to 8 read 2.

Its top cell is also ``barcoo_rsd``: the abstract, both timing models and
the GDS name the cell ``barcoo_rsd`` and the libraries ``barcoo_rsd_ss`` and
``barcoo_rsd_ff``, as for the released block. The files are named after the
level (``views/barcoo_rsd_x2.lef``, ``views/barcoo_rsd_x2_SS.lib`` and
``views/barcoo_rsd_x2_FF.lib``, and ``build/barcoo_rsd_x2/views`` for the
rest), so a chip places one level or the other, never both. The abstract is
160.596 x 102.060 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``barcoo_rsd``
     - ``barcoo_rsd_x2``
   * - ``clk`` insertion delay at SS (model)
     - 165.7 to 236.7 ps
     - 174.1 to 250.7 ps
   * - worst ``in_*`` setup arc at SS, budget 534 ps
     - -62.8 ps
     - -63.3 ps
   * - worst ``out_*`` clock-to-output at SS and 8 fF, budget 444 ps
     - 342.6 ps
     - 347.9 ps
   * - hold at FF inside the block, both modes
     - 11.7 ps
     - 7.3 ps
   * - ``scan_en`` in shift, setup at SS and hold at FF
     - 1515.3 ps, 30.8 ps
     - 1605.7 ps, 18.3 ps
   * - static drop, worse rail
     - 1.94% (13.6 mV, ``VSS``)
     - 1.82% (12.8 mV, ``VDD``)
   * - power at the workload (typical corner)
     - 35.9 mW
     - 42.8 mW
   * - of which the five SRAMs (estimate)
     - 15.9 mW
     - 15.9 mW
   * - leakage at the typical corner
     - 0.78 mW
     - 0.81 mW

If your chip holds the whole path from bump to cell to 3% per rail, the
derivative leaves its grid 1.18% (8.2 mV) down to the block's pins.

One OTU4 line
~~~~~~~~~~~~~

A line needs eight ``barcoo_rsd`` or four ``barcoo_rsd_x2``, and either set
decodes up to 143 Gb/s. Each level's figures come from its own sign-off run
at release 1.4 (run 038). Power is that of each instance in the testbench's
sustained run, 300 codewords at the level's full rate, so the set's power
is an upper bound for a line that keeps it busy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight ``barcoo_rsd``
     - Four ``barcoo_rsd_x2``
   * - placed standard cells, taps apart
     - 350,424
     - 213,440
   * - placed standard cells with taps
     - 366,288
     - 222,468
   * - macro area (die outlines)
     - 113,359 um2
     - 65,562 um2
   * - SRAM macros
     - 40
     - 20
   * - power at the workload, all instances busy
     - 287.0 mW
     - 171.3 mW
   * - energy a codeword
     - 4.13 nJ
     - 2.47 nJ
   * - leakage at the typical corner
     - 6.3 mW
     - 3.3 mW

Four derivatives take 39% fewer cells and 42% less macro area than eight
released blocks, and about 40% less energy a codeword, because the syndrome,
Chien, Forney and store logic and the five SRAMs are shared by twice the
throughput. The released block suits a chip that needs less than a line, in
steps of 17.9 Gb/s.

Moving from release 1.3
-----------------------

Release 1.4 lets a CLEAR act at one core edge when a core reset of one
edge falls on that edge, so a stray beat at the next edge is counted in
DROPPED. Release 1.3 cleared again at that next edge and lost the beat.
Every other input gives the same output, and the ports, register map,
schedule and latency are those of release 1.3. The shift constraints now
leave ``scan_en`` free (see Scan).

Each level's abstract is release 1.3's: the same size and the same 233 pins
on the same layers and shapes (``make compare_views``, run 038). A chip
floorplan, its pin access and its routing around the block stand. What
changed is the inside of the block, so a chip that placed release 1.3
must:

- replace both timing models and time the chip again at both corners. At
  SS, 57 of ``barcoo_rsd``'s ports and 149 of ``barcoo_rsd_x2``'s have an
  arc that moved by more than 5 ps, and run 038 gives the largest move of
  each port group. The AXI inputs' arcs moved most, by up to 71 ps, within
  budgets of 888 ps that keep over 500 ps; the stream ports' arcs moved by
  at most 19 ps, the scan ports' by up to 31 ps, and ``rst_n``'s hold arc
  by 58 ps (130.7 to 72.5 ps on ``barcoo_rsd``);
- replace the GDS, netlist and SPEF, and run the chip's DRC, LVS, flat
  timing and gate simulation again with them, and time shift again with
  the new ``barcoo_rsd.shift.sdc``;
- take the power and static drop figures above, which moved by under 0.2 mW
  and 0.2% of the supply.

What is not signed off
----------------------

The sign-off command judges the block alone. These are outside it:

- flat timing with the chip. Hold inside a block can read a few ps worse
  in flat timing than alone, so the block is handed off with 11.7 ps of hold
  at FF (7.3 ps for the derivative), and you should time the chip flat with the netlist and SPEF
  before you rely on that margin;
- the 20 ps between the two clock pins, which only the chip can check;
- dynamic IR drop, and the static drop of the chip's own grid;
- the SRAMs' timing and power, which rest on a typical-only model;
- test coverage;
- a four-state simulation of either netlist with another stimulus. The
  project's own run on each level's final netlist ends with every output
  and SRAM control known after reset, but the Chien counters' shadow
  registers stay unreset until their first load, so another synthesis or
  stimulus could still show an unknown there (see the verification notes).

The release run leaves no item open.
