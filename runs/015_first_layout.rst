First complete layout
=====================

These are the first runs from a placed database to GDS: the tree of run 013,
the routing of run 014, then fill, the final database, DEF, netlist and
GDS (``flow/finish.tcl``), and timing with extracted wires. Run A started
from the placement of run 005, runs B and D from the duplicated placement of
run 006, with the SRAM clocking of run 013. All had the stream pins laid
along M4 by hand (run 014).

Fill
----

The first fill stopped at once::

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler placer keeps the Vt implants of neighbouring cells apart, so a
gap beside an SLVT cell needs an SLVT filler. The stage now offers the
decap and filler cells of every Vt flavour in the block, largest first,
and placed 70,131 of them.

GDS
---

KLayout streams the DEF with the platform's technology file and layer map,
and merges the kit's LVT and SLVT cell layouts. The platform's ``.lyt``
names its technology LEF relative to the DEF's folder, so the stage writes
a copy beside the DEF that names the kit's LEFs by full path. The GDS holds
552,762 via instances in the top cell, and the three fakeram masters stay
empty, since the kit has no layout for them::

   [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

The DEF's placement regions first came out as shapes on a layer of their
own (31/0), so the copy of the ``.lyt`` now leaves regions out.

Extracted timing
----------------

The first timing of run A with extracted wires read 147.7 ps of setup slack
at SS and -20.8 ps of hold at FF. One extraction annotates a single corner,
so the stage now writes the SPEF and reads it back at each corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - A
     - global route, after repair
     - 0.1
     - 0
     - 122.8
     - 20.6
     - 5.0
   * - A
     - final, one extraction
     - 147.7
     - 0
     - 264.8
     - -13.5
     - -20.8
   * - A
     - final, extraction at each corner
     - 25.6
     - 0
     - 137.3
     - 7.2
     - -1.5
   * - B
     - global route, after repair
     - 1.7
     - 0
     - 154.6
     - 21.8
     - 9.9
   * - B
     - final
     - -2.4
     - -8.2
     - 152.9
     - 24.5
     - 1.3
   * - D
     - global route, after repair
     - 0.4
     - 0
     - 134.2
     - 22.4
     - 10.0
   * - D
     - final
     - 23.1
     - 0
     - 148.8
     - 22.9
     - 6.2

In run A setup is met at both corners, and the worst endpoints at SS are
the AXI read data and the core-domain counters of ``u_regs``, with 25.6 and
28.0 ps to spare. Three endpoints miss hold at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``u_updater/running``
     - -1.45
   * - ``u_queue/entry3[35]``
     - -0.27
   * - ``u_store/u_sram2/u_macro/addr_in[1]``
     - -0.21

Repair after the tree and after global routing aimed for 5 ps of hold, and
the extracted wires took up to 6.5 ps of that. The hold margin of both
repairs is now 10 ps, which left 6.2 ps at FF in run D.

In run B four paths from ``rst_n`` into ``u_output/out_data`` missed setup
at SS by up to 2.4 ps, with 10 levels of logic against the port's 445 ps
budget::

     -2.4    10  rst_n                                                u_output/out_data[10]$_SDFF_PN0_/D

Run D meets setup and hold at both corners, with 23.1 ps of setup at SS and
6.2 ps of hold at FF. Its setup repair still aims for 0 ps, so the reset
path into the output stage has no margin of its own before extraction.

Duplicated nets in the SPEF
---------------------------

Reading the SPEF back in runs B and D gave 1,001 warnings on nine nets of
the duplicated engine registers::

   [WARNING STA-1652] build/backend/run2/6_final.spef line 205995, pin u_engine1/delta\[0\]\[7\]$_DFF_P__copy2:455 not found.

Register duplication gives each copy and its output net the same name
(``u_engine0/delta[0][7]$_DFF_P__copy1``), so the SPEF reader takes the
net's inner nodes for pins of the instance. Those nets, which carry the
engines' broadcast, are therefore timed with part of their wire missing,
and their slack is optimistic. Naming the copies' nets apart from their
instances in the duplication stage will mend it.

.. list-table::
   :header-rows: 1

   * - Figure (run A, run D)
     - Value
   * - standard cells before fill (taps aside)
     - 53,830 and 53,293
   * - SLVT share
     - 16.1% and 16.6%
   * - design area
     - 9,346 and 9,245 um2, 56%
   * - die
     - 167.24 x 106.11 um
   * - detailed route violations, passes
     - 0 after 5 passes, 0 after 5 passes
   * - run time, tree / routing / final
     - 4 / 42 / 3 and 9 / 40 / 2 minutes on 8 threads
   * - peak memory, tree / routing / final
     - 1.2 / 9.8 / 1.7 and 1.3 / 9.9 / 1.7 GB

Not checked
-----------

Sign-off was not run on this layout, so DRC, LVS, extracted timing in the
shift mode, slew, port skew and IR drop are not known. Every SRAM path rests
on the typical-only SRAM Liberty with a 10% derate, so its slack is an
estimate.
