First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (``NUM_ENGINES`` = 2) was run to
size the floorplan before anything else. It reads every file of ``rtl/``
with the slang front end, keeps each module's hierarchy so that cell names
carry their unit's instance name, maps flops to the kit's LVT ``DFFHQN``
cells and logic with ABC's delay script at 889 ps over the LVT and SLVT
Liberty of the SS corner.

Figures
-------

The netlist holds 56,965 cells (including the five SRAMs), which is 27% more
than the plan's 44,700. Standard-cell area is 7,485 um2 before scan and
7,940 um2 after the 6,209 flops are swapped for ``SDFH`` scan flops, against
the plan's 6,300 um2. The macros take 1,258 um2. At 54% utilization the core
comes out at 165.8 x 103.4 um, against the plan's 150 x 94 um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Synthesized (cells)
     - Area (um2)
   * - ``u_input``
     - 1,000
     - 852
     - 117
   * - ``u_syndrome``
     - 2,000
     - 3,176
     - 442
   * - ``u_tracker``
     - 3,200
     - 9,201
     - 1,120
   * - ``u_queue`` (tracker's queue)
     - in ``u_tracker``
     - 1,122
     - 147
   * - ``u_updater``
     - 1,000
     - 1,656
     - 192
   * - ``u_engine0``, ``u_engine1``
     - 2 x 9,800
     - 8,329 and 8,507
     - 1,040 and 1,060
   * - ``u_store`` (logic and wrappers)
     - 600
     - 1,219
     - 342 with macros
   * - ``u_chien0`` to ``u_chien7``
     - 8 x 1,250
     - 8 x 1,756
     - 8 x 259
   * - ``u_winner``
     - 300
     - 898
     - 91
   * - ``u_forney``
     - 4,000
     - 4,607
     - 653
   * - ``u_delay`` (logic and wrappers)
     - 600
     - 1,125
     - 1,193 with macros
   * - ``u_output``
     - 400
     - 188
     - 28
   * - ``u_regs``
     - 1,500
     - 1,516
     - 184
   * - ``u_sequencer``
     - 700
     - 458
     - 57

The tracker (three times its estimate), the eight Chien counters (1.4 times)
and the syndrome unit (1.6 times) account for most of the excess.

ABC mapped 16,568 cells (29.1%) to SLVT, above the 25% that the chip's
leakage budget allows. Most are ``INVx1`` and ``XOR2`` cells, which have the
same area in both flavours, so ABC takes the faster one.

Decision
--------

The floorplan is sized from the synthesized area, not from the plan's
estimate, and the bands of the floorplan are derived from each unit's area.
The SLVT share is handled in run 002.
