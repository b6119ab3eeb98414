First complete layout
=====================

This is the first run from a placed database to GDS: the tree of run 013,
the routing of run 014, then fill, the final database, DEF, netlist and
GDS (``flow/finish.tcl``), and timing with extracted wires. Run A started
from the placement of run 005, run B from the duplicated placement of run
006. Both had the stream pins re-placed by hand (run 014).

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

Setup is met at both corners, and the worst endpoints at SS are the AXI read
data and the core-domain counters of ``u_regs``, with 25.6 and 28.0 ps to
spare. Three endpoints miss hold at FF:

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

Repair after the tree and after global routing aims for 5 ps of hold, and
the extracted wires took up to 6.5 ps of that. The hold margin of both
repairs is now 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure (run A)
     - Value
   * - standard cells before fill (taps aside)
     - 53,830
   * - SLVT share
     - 16.1%
   * - design area
     - 9,346 um2, 56%
   * - die
     - 167.24 x 106.11 um
   * - run time, tree / routing / final
     - 4 / 42 / 3 minutes on 8 threads
   * - peak memory, tree / routing / final
     - 1.2 / 9.8 / 1.7 GB

Not checked
-----------

Sign-off was not run on this layout, so DRC, LVS, extracted timing in the
shift mode, slew, port skew and IR drop are not known. Every SRAM path rests
on the typical-only SRAM Liberty with a 10% derate, so its slack is an
estimate.
