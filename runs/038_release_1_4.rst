Release 1.4
===========

This run mends the register block's CLEAR at a one-edge core reset, times
``scan_en`` in the shift mode at sign-off, builds both levels again and
makes release 1.4 from a clean checkout. It is the first release flow that
needed the ECO stage, and the stage failed three ways before it routed.

CLEAR at a one-edge core reset
------------------------------

The register block acts on a CLEAR in the first core cycle of its request,
which is an ``axi_clk`` register high for one AXI cycle (two core cycles).
The core detected the request's rise with ``clear_seen``, a core register
that followed the request but was cleared by ``rst_n``. With the CLEAR
taking effect at AXI edge W and ``rst_n`` sampled low at W+1 only,
``clear_seen`` was cleared while the request stayed high, so the clear acted
again at W+2. That second clear set the flag that masks the stray beat
sampled at its own edge, and DROPPED read 0 where the interface gives 1.

769e41b takes the reset off ``clear_seen``, which now follows the request at
every core edge. The other core registers of the register block
(``dropped_cleared`` and the counters) follow core signals, and the input
stage's copies of CONTROL have no reset, so no other core register follows
an ``axi_clk`` register through a reset that its source does not take.
Before the first AXI reset the request itself is unknown, with or without
the change.

The register block's unit bench gained four cases (67123a0): the CLEAR with
a one-edge reset and the stray beat at the next edge, a two-edge reset, the
stray beat one edge later, and the one-edge reset without a CLEAR. At
769e41b it ends ``794 passed, 0 failed`` at both engine counts in Verilator
and Icarus. Built against the register block of 4812142, the first case
fails in both simulators at both counts::

   FAIL DROPPED after CLEAR and a 1-edge core reset, stray beat at edge 1 after it: got 00000000 expected 00000001 (core edge 2833)
   792 passed, 2 failed

scan_en in the shift mode
-------------------------

Both sign-off modes held ``scan_en`` by case analysis, at 0 in ``func`` and
1 in ``shift``, so no mode timed its paths to the scan flops and the clock
gates' enables. The shift constraints now leave it free, so the shift mode
times the shift paths, the capture paths and ``scan_en`` itself at the 5 ns
test clock with the 40% port budget (3,000 ps for setup). The flow
constraints gave ``scan_en`` four core cycles after the north budget of
445 ps (3,111 ps). They now set its input delay to 556 ps over the same four
cycles, which leaves the same 3,000 ps.

``scripts/scan_en_timing.tcl`` (``make scan_en_timing``, a step of ``make
signoff``) reads the final layout with the sign-off command's extraction
and the shift constraints, and reports the worst setup and hold path from
``scan_en`` at SS and FF. It fails when a path misses, when no path is
found, or when the constraints hold ``scan_en``. On the derivative's build
it failed with the input budget raised to 4,900 ps (-1036.6 ps at SS) and
with ``scan_en`` held at 1. It reads the kit's Liberty, and its setup
figures come within 2 ps of the sign-off command's on the same path. The
command's reports show no ``scan_en`` hold path, so the hold figures were
not compared.

.. list-table::
   :header-rows: 1

   * - ``scan_en``, shift mode
     - ``barcoo_rsd``
     - ``barcoo_rsd_x2``
   * - setup at SS, worst endpoint
     - +1515.3 ps, ``u_queue/u_gate0`` enable
     - +1605.7 ps, a Forney inverse flop
   * - setup at FF
     - +1896.4 ps
     - +1950.7 ps
   * - hold at SS
     - +64.9 ps
     - +46.3 ps
   * - hold at FF, worst endpoint
     - +30.8 ps, a Chien shadow flop
     - +18.3 ps, a Chien term flop
   * - endpoints
     - 4,902
     - 5,486

The sign-off command's worst shift setup path at SS is now ``scan_en`` to a
clock gate's enable at both levels (+1513.7 ps and +1604.0 ps). Its shift
hold figure is the functional one, since ``scan_en``'s hold paths keep over
18 ps.

ECO stage
---------

``barcoo_rsd`` left the routing stage at -14.4 ps on its extracted wires
(81 endpoints, the worst ``u_queue/forney_count[0]``), so the ECO stage
repaired for the first time in a release flow. Global routing had read
-13.3 ps after its repair. The stage stopped three times:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - ``Signal 11 received`` in ``rsz::Resizer::stitchTrees``, under
       ``UnbufferMove``
     - buffer removal's slew estimate on the routed block
     - setup repair skips buffer removal
   * - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'u_queue/_1165_/Y' ... found route to 1 pins, expected 3``
     - rebuffering a net without a full global route in the session
     - setup repair skips buffering
   * - ``[ERROR GRT-0116] Global routing finished with congestion``
     - the incremental route of the touched nets, in a session whose
       global route was never run to convergence
     - the stage routes the block globally as the routing stage does
       (``route_global``, now shared), and the ECO's incremental route may
       end with congestion, since the detailed route must end clean

With the three fixes (23f00b1) the stage resized 13 cells (4 of them to a
faster threshold voltage), cloned one and swapped pins on two, for +8.1 ps
estimated, and routed 27 touched and 72 clock-rule nets clean in one call.
The DRT-1231 retry was not needed. A scratch run of the same stage on a copy
of the routed database, at 4 threads, gave the same repair. The derivative
needed no ECO (+21.3 ps after routing).

Build of both levels
--------------------

``make signoff`` and ``make signoff DESIGN=barcoo_rsd_x2`` ran side by side
at 23f00b1 at 8 and 7 threads. The routed database of ``barcoo_rsd`` equals
the one written before ``route_global`` was shared, byte for byte, and the
derivative's final database and views equal those of its build at 769e41b.
Every check passed at both levels but ``rebuilt`` and ``record``, whose
committed views and rows were release 1.3's::

   FAIL  record       19 of 21 items passed, 0 s
           fail exceptions: 1, recorded as 2 (within 0.02)
           fail timed_endpoints: 25216, recorded as 20302 (within 406)
   SIGNOFF FAIL barcoo_rsd (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The case analysis on ``scan_en`` was the exception that went, and the shift
mode's free ``scan_en`` added the timed endpoints. Every own check passed
(12 with the sign-off run, which failed as above). ``make views_commit``
copied both levels' timing models (the abstracts equal release 1.3's), and
``signoff run signoff/LEVEL.toml --record`` wrote both levels' rows::

   SIGNOFF PASS barcoo_rsd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS barcoo_rsd_x2: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``barcoo_rsd``
     - ``barcoo_rsd_x2``
   * - setup at SS, func (release 1.3)
     - +8.6 ps (+1.3 ps)
     - +21.1 ps (+11.5 ps)
   * - setup at SS, shift
     - +1513.7 ps
     - +1604.0 ps
   * - hold at FF, both modes (release 1.3)
     - +11.7 ps (+10.7 ps)
     - +7.3 ps (+9.8 ps)
   * - static IR drop, VDD and VSS
     - 1.90%, 1.94% (13.6 mV)
     - 1.82% (12.8 mV), 1.70%
   * - power at the workload, SRAMs, leakage at TT
     - 35.9 mW, 15.9 mW, 0.78 mW
     - 42.8 mW, 15.9 mW, 0.81 mW
   * - wire
     - 235,770 um
     - 305,755 um
   * - placed cells without taps, with taps, synthesized
     - 43,803, 45,786, 40,320
     - 53,360, 55,617, 49,843
   * - clock skew at SS, mean insertion, registers (``make clock_report``)
     - 24.2 ps, 222.3 ps, 4,827
     - 39.3 ps, 233.6 ps, 5,410
   * - SLVT share
     - 18.1%
     - 19.2%
   * - mutants (all, control), coverage
     - 29 of 30, 17 of 20, 100% of lines and branches
     - 30 of 30, 18 of 20, 100%

The synthesized count of the derivative rose by 323 cells for one reset
fewer, from ABC's mapping, and its placed count by 163. Both stay within
10% of the planned sizes. The mutant survivors are release 1.3's (7, 90,
94 and 98 at one engine, 94 and 98 at two). The register duplication kept
``u_engine0/delta[0]`` (146.7 to 189.8 ps) and ``u_engine0/gamma`` at one
engine and three engine groups at two, and undid ``u_input/port_valid`` at
both.

Abstracts and timing models against release 1.3
------------------------------------------------

``make compare_views`` against 7144431: both abstracts are release 1.3's,
the same size and the same 233 pins, and no arc was added or lost. No table
has other indexes. Ports with an arc moved by more than 5 ps, and the
largest move by group:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``barcoo_rsd`` SS, FF
     - ``barcoo_rsd_x2`` SS, FF
   * - count
     - 57, 40
     - 149, 110
   * - ``axi_*``
     - 71.1 ps (``axi_arvalid`` setup), 39.6 ps
     - 51.0 ps (``axi_araddr[2]`` hold), 30.2 ps
   * - ``in_*``
     - 18.6 ps, 9.6 ps
     - 18.9 ps, 8.6 ps
   * - ``out_*``
     - 12.7 ps, 8.9 ps
     - 9.1 ps, 5.2 ps
   * - ``rst_n``
     - 58.1 ps (hold), 22.7 ps
     - 21.1 ps, 22.4 ps
   * - scan ports
     - 31.3 ps, 20.8 ps
     - 29.6 ps, 19.7 ps

The largest, ``axi_arvalid``'s setup arc on ``barcoo_rsd``, went from -29.9
to 41.3 ps against a budget of 888 ps, and ``rst_n``'s hold arc from 130.7
to 72.5 ps.

Release run
-----------

Release 1.4 is commit 87f3334, which holds the views and rows above.
``git clone`` of /work/main at that commit into a new folder, with the
locked limits, bench and vectors copied in beside it and ``build`` linked
to an empty folder, then ``make signoff`` and ``make signoff
DESIGN=barcoo_rsd_x2`` side by side at 8 and 7 threads. The flow took 28
minutes for ``barcoo_rsd`` (the ECO stage included) and 31 for
``barcoo_rsd_x2``, and the sign-off steps 14 and 18 more::

   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff barcoo_rsd: failed steps: none
   signoff barcoo_rsd: 12 passed, 0 failed
   SIGNOFF PASS barcoo_rsd_x2: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff barcoo_rsd_x2: failed steps: none
   signoff barcoo_rsd_x2: 12 passed, 0 failed

The ECO stage made the same repair as in the build above. The release
build wrote the synthesized netlists, final databases and views of the
build above byte for byte at both levels (sha256 of ``1_synth.v``,
``6_final.odb``, the abstracts and both timing models). The GDS files have
the same records and differ only in the date fields of their library and
cell headers, compared record by record.

``signoff run signoff/LEVEL.toml --release`` on that build, each with its
own ``--out``::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barcoo_rsd_x2: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open and no pending list was present. ``make
fourstate_netlist`` on the development build's synthesized netlists, which
the release build wrote again, ended ``19 passed, 0 failed`` at both levels.
Not run in this release: ``make eco_test`` (last run on release 1.2's
layouts, run 035) and flat timing inside a chip.
