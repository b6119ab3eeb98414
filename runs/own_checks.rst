Four-state simulation and SLVT share
====================================

Two of the project's own checks are recorded here. The four-state
simulation shows that no control output of ``barcoo_rsd`` is unknown after
reset, on the RTL and on a netlist. The SLVT check holds a database to the
specification's SLVT share of at most 25% of cells.

Four-state simulation
---------------------

The testbench ``scripts/fourstate/fourstate_tb.sv`` runs ``barcoo_rsd`` in
Icarus Verilog 13 with every register unknown at power-up. Both resets are
low from time zero. ``axi_aresetn`` is released first, and an access to a
core-domain register follows in the first AXI cycle. ``rst_n`` is released
with a start sampled at the first edge that samples it high, and four
codewords follow back to back (no errors, three errors, nine errors that only
test vector 1 decodes, random data). Two more codewords are discarded by
``rst_n`` alone in mid-traffic. ``axi_aresetn`` is then asserted alone with a
write address held, and a write and a read of CONTROL follow in the first AXI
cycle after it. Two last codewords include one with a protocol error. AXI
reads, writes, an unmapped access, a write to a read-only register and a
CLEAR are spread over the run. The clocks are those of the Barcoo-RSD interface, section Clocks (889 ps
core period, ``axi_aclk`` at half the rate with aligned rising edges), and
the inputs change 100 ps after the edges of their own clock.

From the first edge that samples each reset low, every core cycle checks the
control outputs below. ``out_data`` is checked whenever ``out_valid`` is high
and ``axi_rdata`` whenever ``axi_rvalid`` is high.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs that must be known
   * - core
     - ``out_valid``, ``out_start``, ``out_fail``, ``out_corrections``,
       ``out_winner``
   * - AXI
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rresp``

The run also fails when fewer or more than six codewords leave, when an AXI
access gets no response within 64 AXI cycles, when a corrected SRAM model
reports an enabled access with an unknown write enable or address, when an
RTL assertion fires, or when the bench stops early.

You run it on the RTL, or on a netlist by giving its path::

   scripts/fourstate/fourstate.sh
   scripts/fourstate/fourstate.sh build/barcoo_rsd/1_synth.v

The RTL run compiles ``rtl/barcoo_pkg.sv`` and then the rest of ``rtl/``,
with the corrected SRAM models and the clock-gate model of ``tb/models/``.
A directory in place of the netlist path is read as RTL. The kit's Verilog
cell models cover RVT only, so the netlist run copies the netlist to
``build/checks/fourstate/<name>/netlist.v`` with every ``_L`` and ``_SL``
cell renamed to its ``_R`` twin, which has the same function, and compiles
it with the kit's models. The script ends with a line such as
``19 passed, 0 failed`` and exits with 1 on any failure, on a compile error
or on a missing file.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Time
   * - ``rtl/``
     - 19 passed, 0 failed
     - 28 s
   * - ``build/barcoo_rsd/1_synth.v``
     - 13 passed, 6 failed
     - 51 s
   * - ``build/barcoo_rsd/1_scan.v``
     - 13 passed, 6 failed
     - not timed
   * - copy of ``rtl/`` with the reset of ``run`` in ``barcoo_output``
       removed
     - 18 passed, 1 failed
     - 28 s
   * - copy of ``rtl/`` without ``barcoo_winner.sv``
     - compile failure, exit 1
     -
   * - ``build/barcoo_rsd/4_synth.v`` (no such file)
     - missing file, exit 1
     -

The broken copy of the RTL fails as it should. ``run`` comes up unknown, so
``out_valid`` is unknown from the release of ``rst_n`` until the first
codeword leaves::

   fourstate: cycle 49: out_valid is unknown (rst_n 1, axi_aresetn 1)
   FAIL out_valid: unknown in 223 of 1099 cycles, first in cycle 41

Netlist failure
~~~~~~~~~~~~~~~

Both netlists fail on the same cause. Syndrome S_2 stays unknown after the
first codeword, so every candidate's root count and metric, the winner and
the store's read address are unknown::

   warning: ce_in=1, we_in is 0, addr_in = 0X in fakeram_32x46
   fourstate: cycle 264: codeword out, fail x, corrections x, winner x
   FAIL out_fail: unknown in 320 of 1099 cycles, first in cycle 264
   FAIL SRAM controls: 15 enabled edges with an unknown write enable or address

The syndrome accumulators have no reset, and the first beat of a codeword
replaces their old value. ABC folded that choice into the XOR tree of S_2.
With ``beat_first`` high, cell ``_4563_`` (``AO21x1``) of ``u_syndrome`` in
that netlist computes ``_1612_ | ~_1612_``, where ``_1612_`` is the XOR of
accumulator bits 17 and 23 and the inverse comes from ``NOR2x1`` ``_4562_``. The result is 1 in silicon but unknown in simulation, so the unknown
value of the power-up state never leaves the accumulator. The RTL is not
affected, because its ternary on a known ``beat_first`` gives a known value.

To confirm that nothing else is unknown, the synthesized netlist was run
once more with the data inputs of the 128 accumulator flops held at a known
value until cycle 20. Every output was then known in the whole run, with six
codewords out and no SRAM warning.

.. list-table::
   :header-rows: 1

   * - ``1_synth.v`` run
     - Unknown ``out_fail`` cycles
     - SRAM warnings
     - Bench checks
   * - as synthesized
     - 320
     - 15
     - 11 of 16 pass
   * - accumulators known after reset
     - 0
     - 0
     - 16 of 16 pass

A synchronous reset of the syndrome accumulators on ``rst_n`` removes the
failure for about 128 gates. Until that change lands, the netlist run fails.

SLVT share
----------

``scripts/check_slvt.tcl`` reads an OpenROAD database and counts the
standard cells by the threshold suffix of their master (``_L``, ``_SL``,
``_R``). It leaves out cells that hold no logic: fill and decap cells
(``CORE_SPACER`` in the kit's LEF, or named ``FILLER*`` and ``DECAP*``), taps
(``CORE_WELLTAP`` or ``TAPCELL*``) and the SRAM macros. Tie cells are counted.
A cell without a suffix is listed by name and counted as a cell that is not
SLVT. The check fails when the SLVT share is above the limit (25% unless you
give another) or when it counts no cells.

The script runs as it stands or under OpenROAD. The database is the first
argument, else ``CHECK_DB``, else ``build/barcoo_rsd/4_place.odb``, and the
limit in percent is the second argument::

   scripts/check_slvt.tcl
   scripts/check_slvt.tcl build/barcoo_rsd/3_pdn.odb 10
   CHECK_DB=build/barcoo_rsd/3_pdn.odb openroad -no_splash -no_init -exit scripts/check_slvt.tcl

.. list-table::
   :header-rows: 1

   * - Database
     - Limit
     - Result
   * - ``build/barcoo_rsd/4_place.odb``
     - 25%
     - missing file, exit 1
   * - ``build/barcoo_rsd/3_pdn.odb``
     - 25%
     - 30.00% of 56,786 cells, exit 1
   * - ``build/barcoo_rsd/3_pdn.odb``
     - 10%
     - 30.00% of 56,786 cells, exit 1
   * - ``build/barcoo_rsd/3_pdn.odb``
     - 35%
     - 30.00% of 56,786 cells, exit 0
   * - ``build/barcoo_rsd/1_scan.odb`` through ``CHECK_DB``
     - 25%
     - 30.00% of 56,786 cells, exit 1
   * - a database with an empty block
     - 25%
     - no cells counted, exit 1

The power-grid database left out 2,505 taps and 5 macros and held no fill or
decap cells::

   check_slvt: LVT (_L)                        39751  70.00%
   check_slvt: SLVT (_SL)                      17035  30.00%
   FAIL: SLVT share 30.00% of 56786 cells is above the limit of 25.00%

The databases checked here come from a synthesis that predates the flow's
present ban on SLVT inverters and buffers (the netlist holds 5,769 SLVT
``INVx1`` cells). The placement stage had stopped with a macro outside
the core, so ``4_place.odb`` did not exist and the placed database was not
checked.

Not checked
-----------

The RTL run shares the optimism of ``if`` and ``case`` on an unknown
condition, which the netlist run does not. Neither run uses timing, and scan
shift is left to the scan shift simulation. The netlist run uses the kit's
RVT models for the LVT and SLVT cells, the clock gate included. No
routed netlist was simulated.
