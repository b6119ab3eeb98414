Engine count from the placed cell counts
========================================

The requirements plan two key-equation engines and accept one or two, and
the engine count is the parameter that moves the block's size most. The
first synthesis (run 001) counted 57,076 cells with two engines, and the
signed-off layout of run 020 placed 59,768, 27% above the requirements'
estimate of about 47,000. The RTL was written so that the same source builds
either setting (the define ``BARCOO_NUM_ENGINES``), and this run synthesized
and placed both with the same flow and settings, to choose the setting whose
placed count comes nearest 47,000.

Both builds ran in one clone of daa837c with the new RTL, the flow of run 020
and 4 threads each: ``make place B=build_e1/barcoo_rsd NUM_ENGINES=1`` and the
same with 2. Each floorplan is sized from its own scan netlist at 54%. Only
the engine band differs: one region for ``u_engine0``, or two with
``g_engine1.u_engine1``.

::

   e1: Cells 6865 um2, macros 1258 um2, core 155.20 x 96.93 um
   e1: SS  setup wns     39.1 tns        0.0  hold wns     21.3
   e1: FF  setup wns    193.6 tns        0.0  hold wns      5.0
   e2: Cells 7961 um2, macros 1258 um2, core 165.08 x 103.41 um
   e2: SS  setup wns     47.2 tns        0.0  hold wns     21.5
   e2: FF  setup wns    193.4 tns        0.0  hold wns      4.1

Cells by unit, from Yosys's statistics after synthesis (the SRAM wrappers'
cells with their unit, the five macros counted) and from the placed database
(standard cells only, with the port and repair buffers at the top level and
the tap cells apart):

.. list-table::
   :header-rows: 1

   * - Unit
     - One engine, synthesized
     - One engine, placed
     - Two engines, synthesized
     - Two engines, placed
   * - ``u_input``
     - 921
     - 1,147
     - 852
     - 1,040
   * - ``u_syndrome``
     - 3,177
     - 3,156
     - 3,177
     - 3,157
   * - ``u_tracker``
     - 8,898
     - 8,742
     - 9,175
     - 9,046
   * - ``u_queue``
     - 1,126
     - 1,106
     - 1,126
     - 1,104
   * - ``u_updater``
     - 1,944
     - 1,907
     - 1,673
     - 1,640
   * - ``u_engine0``
     - 8,583
     - 8,626
     - 8,212
     - 8,148
   * - ``u_engine1``
     -
     -
     - 8,508
     - 8,462
   * - ``u_store``
     - 757
     - 846
     - 1,220
     - 1,238
   * - ``u_chien0`` to ``u_chien7``
     - 14,063
     - 13,950
     - 14,034
     - 13,935
   * - ``u_winner``
     - 898
     - 900
     - 898
     - 899
   * - ``u_delay``
     - 1,125
     - 1,229
     - 1,125
     - 1,238
   * - ``u_forney``
     - 4,607
     - 4,595
     - 4,607
     - 4,593
   * - ``u_output``
     - 188
     - 187
     - 188
     - 187
   * - ``u_regs``
     - 1,517
     - 1,490
     - 1,517
     - 1,491
   * - ``u_sequencer``
     - 470
     - 468
     - 526
     - 526
   * - top level (port and repair buffers)
     - 61
     - 505
     - 70
     - 605
   * - tap cells
     -
     - 2,243
     -
     - 2,505
   * - total
     - 48,335
     - 51,097
     - 56,908
     - 59,814

One engine places 51,097 cells, 4,097 (8.7%) above 47,000; two engines place
59,814, 12,814 (27.3%) above. ``NUM_ENGINES`` is therefore set to 1 in
design.json and in the flow, and the planned size in the specification
becomes about 51,000 placed cells. The one-engine updater is 271 cells
larger, because it steps every 16 cycles and holds its phase in four bits,
and the store loses its two-engine arbitration. Both settings met setup at
placement with ideal clocks, and hold at FF was met after repair at both.

Not checked by this run: anything after placement. The floorplan was the
run-020 one, whose unit regions guide placement only.
