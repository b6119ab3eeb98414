Deltas formed in the updater
============================

Run 029 found about 8,050 of the tracker's 8,898 synthesized cells in its
per-beat syndrome delta rows: three 128-bit rows stepped by constant
multipliers every beat, fresh rows for each new symbol, the merge
multiplexers and two 384-bit registers. The specification now has the
tracker keep only the three positions and flip patterns, and the updater
form each delta term by term during the previous engine step, one term a
cycle with one engine and two with two, from the exponent w + j(254 - q)
and a table of alpha^e (review rows R4-1 to R4-3). The same change counts
stray beats from the input stage's port registers, because run 027's worst
setup path ran from ``in_valid`` into the DROPPED counter.

This run built the RTL of d2df0e3 with the hold margins of 3fe1ba9 in a
folder of its own, ``make final`` at 8 threads, and ran the sign-off command
on that layout from a clone of 3fe1ba9. A second build placed the same RTL
with two engines at 4 threads. The locked bench passed unchanged at both
settings before the flow started (9 runs each, latency 280 and 224 in every
codeword).

Cells by unit
-------------

Synthesized cells come from Yosys's statistics (the SRAM wrappers' cells with
their unit, the five macros counted), placed cells from ``scripts/check_cells.tcl`` on the final
database (standard cells without taps, by the first level of the name).
Release 1.0 is run 028.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 synthesized
     - 1.0 placed
     - This run, synthesized
     - This run, placed
   * - ``u_input``
     - 921
     - 926
     - 1,061
     - 1,066
   * - ``u_syndrome``
     - 3,177
     - 3,190
     - 3,177
     - 3,238
   * - ``u_tracker``
     - 8,898
     - 8,956
     - 939
     - 940
   * - ``u_queue``
     - 1,126
     - 1,130
     - 1,126
     - 1,128
   * - ``u_updater``
     - 1,944
     - 1,954
     - 1,546
     - 1,550
   * - ``u_engine0``
     - 8,583
     - 8,847
     - 8,620
     - 8,818
   * - ``u_store``
     - 757
     - 888
     - 757
     - 854
   * - ``u_chien0`` to ``u_chien7``
     - 14,063
     - 14,250
     - 14,078
     - 14,258
   * - ``u_winner``
     - 898
     - 904
     - 876
     - 882
   * - ``u_delay``
     - 1,125
     - 1,341
     - 1,125
     - 1,322
   * - ``u_forney``
     - 4,607
     - 4,670
     - 4,653
     - 4,714
   * - ``u_output``
     - 188
     - 191
     - 188
     - 190
   * - ``u_regs``
     - 1,517
     - 1,540
     - 1,576
     - 1,601
   * - ``u_sequencer``
     - 470
     - 473
     - 470
     - 475
   * - top level (clock tree, port and repair buffers)
     - 61
     - 2,044
     - 61
     - 2,564
   * - total
     - 48,335
     - 51,304
     - 40,253
     - 43,600

The tracker lost 7,959 synthesized cells and the updater 398, so the
block lost 8,082. The input stage gained 140 and the register block 59,
for the registered stray-beat flag and the pending beat added into the
DROPPED read. Placed without taps, the block went from 51,304 to 43,600
cells, 3,400 under the requirements' estimate of about 47,000, with 1,983
taps (2,160 before). With two engines the same RTL placed 50,707 cells
without taps and 2,257 taps at placement, against 41,231 and 1,983 with one.

Hold margins
------------

Release 1.0 repaired hold to 10 ps after the tree and at global route, and
the extracted wires left 4.3 ps at FF. The tree and route repairs now aim at
15 ps, and the ECO stage runs when extracted hold is under 7 ps. The
extracted hold came out at 8.9 ps, so no ECO ran::

   Extracted: setup 23.1 ps, hold 8.9 ps, 0 slew and 0 capacitance violations
   No ECO needed

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 1.0
     - This run
   * - inserted at placement, after the tree, at global route
     - 338, 1,042, 121
     - 225, 1,680, 98
   * - left in the final layout
     - 1,002 cells, 73.0 um2
     - 1,604 cells, 117.0 um2

The 5 ps of hold cost 602 buffers and 44 um2, 0.7% of the cell area.

Sign-off
--------

The sign-off command on this layout passed every check but two. ``record``
and ``rebuilt`` failed, as they must, because ``runs/signoff.csv`` and the
committed views still describe release 1.0::

   FAIL  record       12 of 20 items passed, 0 s
           fail synth_cells: 40248, recorded as 48330 (within 967)
           fail die_area_um2: 14170, recorded as 16151 (within 323)
   SIGNOFF FAIL barcoo_rsd (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 028)
     - This run
   * - die
     - 159.5 x 101.3 um, 16,151 um2
     - 149.1 x 95.0 um, 14,170 um2
   * - setup at SS (func)
     - +21.5 ps, ``in_valid`` to DROPPED
     - +23.1 ps, ``rst_n`` to ``u_queue``'s Forney flip register
   * - hold at FF (func and shift)
     - +4.3 ps, a scan path in ``u_chien4``
     - +8.9 ps, DROPPED count to ``axi_rdata``
   * - static IR drop
     - 1.92%
     - 2.31% (16.2 mV)
   * - power, leakage at TT
     - 38.5 mW, 0.80 mW
     - 36.0 mW, 0.79 mW
   * - wire
     - 290,217 um
     - 233,685 um
   * - mutants, all and control
     - 90%, 85%
     - 96.7%, 85%

The IR drop rose because the same SRAM power now feeds a smaller grid. The
port-register check passes on the final database: ``in_valid`` and
``in_start`` end only in ``u_input``'s port registers. The floorplan check
passes and lists no clock buffer as a unit.

Not done in this run: the views, the project's own checks other than the
cell, port-register and floorplan checks, and a two-engine build past
placement. The RTL of this run differs from the release's in the updater's
table, which Icarus could not read as a packed-array constant (45069ac),
with the same 1,546 synthesized cells.
