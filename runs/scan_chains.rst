Scan chains
===========

Every flop of ``barcoo_rsd`` is an ASAP7 scan flop (SDFHx1) after the scan
swap, with its SI tied low by one tie cell per unit. The stitch stage
(``flow/stitch.tcl``, settings in ``flow/barcoo_rsd/scan.tcl``) replaces the
ties with 12 chains ordered by location, and the shift simulation
(``scripts/scan_shift/``) shifts a pattern through all of them.

Chains
------

The stitch stage traces the clock pin of each flop back through buffers and
clock gates to ``clk`` or ``axi_aclk``. The core flops are cut into 12
vertical bands of equal count, from west to east, and the chains are given
to the bands in the order of their pins on the north edge. Each chain runs
down one half of its band and back up the other, through rows 2.7 um high,
so both of its ends lie near the north edge. The AXI flops of the register
block end the chain whose band lies over them, behind a lockup latch
(DLLx1, clocked like the last core flop). The latch is open while the clock
is low, so the AXI flop that captures on the rising edge still sees the old
bit. The last QN of each chain drives ``scan_out[n]`` through the buffer that
synthesis had put on the port's constant.

SDFHx1 has only a QN output, so a chain of odd length inverts. The
simulation allows for that.

Runs
----

You run the stage and the simulation as follows, from the checkout's root.

.. list-table::
   :header-rows: 1

   * - step
     - command
   * - stitch the flow's database
     - ``openroad -no_splash -no_init -exit flow/stitch.tcl``
   * - stitch a copy of ``4_place.odb`` in ``build/scan``
     - ``SCAN_BUILD_DIR=build/scan STITCH_INPUT=4_place openroad -no_splash -no_init -exit flow/stitch.tcl``
   * - shift simulation of ``build/barcoo_rsd/5_stitch.v``
     - ``scripts/scan_shift/scan_shift.sh``
   * - shift simulation of the copy
     - ``scripts/scan_shift/scan_shift.sh build/scan/5_stitch.v``

The stage writes ``5_stitch.odb``, ``5_stitch.v`` and ``scan_chains.txt`` and
stops on a flop left out, a chain count other than 12, a change of clock
domain without a lockup latch, or lengths that differ by more than one flop.
The simulation builds the cell models from the kit's typical Liberty with
Yosys, takes the clock gate and SRAM models from ``tb/models``, and compiles
with Verilator (2 jobs, one thread). It holds ``scan_en`` high, drives both
clocks from one 5 ns test clock, shifts 2L + 64 cycles of pseudo-random data
into every chain, and finds the lag at which each output follows its input.
A chain passes only at exactly the length in the report.

Results
-------

No placed database of the block existed yet, so the stage was run on the
global placement of the flow's current run (``4_1_global.odb``) and
legalized it. The chain report read:

.. code-block:: text

   Scan flops: 6148 on clk, 61 on axi_aclk
   Removed 22 tie cells
   chain length lockups changes  wire_um   hop_um  first and last flop
   0        518       0       0    807.7     14.6  u_input/pack_hard\[57\]$_DFFE_PP_ u_forney/g_lane\[1\].base_1\[7\]$_SDFF_PN0_
   6        517       1       1    913.9     13.3  u_chien3/g_lane\[0\].term\[47\]$_DFF_P_ u_regs/address_reg\[4\]$_DFF_P_
   10       517       0       0    983.0     14.6  u_syndrome/accumulator\[95\]$_DFFE_PP_ u_syndrome/accumulator\[119\]$_DFFE_PP_
   12 chains hold all 6209 scan flops

Ordering by location took the scan wiring, counted as the distance between
cell origins, to a quarter of what netlist order gives on the same
placement.

.. list-table::
   :header-rows: 1

   * - order
     - flop to flop wire (mm)
     - longest hop (um)
   * - netlist order, 12 equal parts
     - 42.4
     - 141.4
   * - by location (this stage)
     - 10.8
     - 21.0

The wires from the pins to the chain ends add 1.1 mm. The longest of them
(137 um) is the output of the AXI chain, which ends at the register block
on the south edge.

The shift simulation of the stitched netlist passed every chain:

.. code-block:: text

   shifting 1100 cycles of pseudo-random data through 12 chains
   chain  0: 518 flops, passed
   chain  6: 517 flops, passed
   12 passed, 0 failed
   PASS: scan shift

Verilator took 2 minutes to compile the 51,000-cell netlist at -O0, and the
simulation itself 0.1 s.

Failures shown
--------------

Each check was run once on a bad input and failed as intended.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - chain 4 expected at 519 flops in the report
     - ``chain  4: FAILED, expected 519 flops, measured 518``, then ``11 passed, 1 failed``
   * - SI pins of flop 100 of chain 2 and flop 300 of chain 5 swapped in the netlist
     - ``chain  2: FAILED, expected 518 flops, output never follows the input``, the same for chain 5, then ``10 passed, 2 failed``
   * - last flop of chain 3 left out of the stitch
     - ``FLOW FAIL: chains hold 6214 of 6215 scan flops``
   * - two flops moved from chain 3 to chain 4
     - ``FLOW FAIL: chain lengths differ by 4 flops``
   * - 11 chains asked for
     - ``FLOW FAIL: 12 scan_in ports for 11 chains``

All five ran on the unplaced scan database of an earlier synthesis (6,215
flops), stitched in netlist order. The last three used a Tcl variable trace
that changed the chains while they were built.

Not checked
-----------

- The stage has not run on ``5_duplicate.odb`` or on a database that went
  through the flow's timing repair, since neither existed. Copies from
  register duplication are scan flops and are stitched like any other.
- The SI loads are added after placement repair, so their setup and hold
  are first repaired by the stage that follows. Shift timing, and hold at the
  lockup latch in particular, was not analysed. The zero-delay simulation
  can't show a hold miss.
- The netlist after the clock tree and routing has not been simulated.
  Its tap, filler and decap cells must be left out of the Verilog, as the
  stage does with the taps.
