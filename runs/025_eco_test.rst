ECO routing on the routed block, and a test ECO
===============================================

The ECO stage (``flow/eco.tcl``) repairs timing on the extracted wires of
the routed block and routes what the repair changed. In the development run
on run 017's routed database (see the record of run 020), its incremental
route and then its whole-block reroute both stopped at the same 352 spacing
markers between clock-rule nets and the M1 and M2 rails. This run found
two causes, changed the stage's routing, and proved it with a test ECO on
two routed databases of the one-engine setting:

- layout A, a build of a8cb9c2 (52,998 instances, 70 clock-rule nets);
- layout B, built by the current flow, whose sign-off figures
  ``runs/signoff.csv`` holds (53,469 instances, 75 clock-rule nets).

Each database was copied into a development folder, and every run used 4
threads.

The two sessions
----------------

The routing stage and a new session on its routed database (layout A) were
compared item by item:

- routing layers: both set signals on M2 to M7 and clocks on M4 to M7;
- layer adjustment: both use 0.25 on M2 to M7. The database does not keep
  it, so the ECO now sets it again before ``global_route
  -start_incremental``, which the stage of a8cb9c2 did not. It acts only on
  the global route of the nets that the ECO touches;
- clock rule: the routing stage creates ``clock_double`` and gives it to 70
  nets, and the new session reads the same rule and the same 70 nets from
  the database (M1 to M3 18 nm wide at 36 nm, M4 and M5 24 nm at 48 nm,
  M6 and M7 32 nm at 64 nm);
- router setup: ``detailed_route`` printed the same 190 lines in both
  sessions from reading the technology to the start of detailed routing.
  These give the default vias (none for V1 in either), 400 unique
  instances, the pin access (12,146 access points, no pin without one),
  the shapes of rails, taps and pins on each layer, 430,281 guides and the
  track assignment.

The router is therefore set up the same way in both sessions. Only its
input differs, since the routing stage starts from the clock tree without
wires and the ECO from the routed wires.

Clock-rule wires read back
--------------------------

The routing stage writes each clock-rule net's pin vias and pin patches
tapered to the default rule. The 70 nets of layout A hold 1,431 such items,
as in this net of the DEF written from the routed database::

   - axi_aclk ( PIN axi_aclk ) ( clkbal_52842 A ) + USE CLOCK + NONDEFAULTRULE clock_double
     ...
     NEW M1 TAPER ( 37989 2511 ) VIA12
     NEW M2 TAPER ( 37989 2511 ) VIA23
     NEW M2 TAPER ( 37989 2511 ) RECT ( -23 -9 0 9 )  ;

A new session that routed the unchanged database found 305 markers in its
first pass and kept them in its second::

   [INFO DRT-0199]   Number of violations = 305.
   Viol/Layer          M1     M2
   Metal Spacing      110    195

Every marker names a clock-rule net (64 of the 70) and lies within 80 nm of
one of that net's tapered shapes: 245 face the VDD and VSS rails, 45
another net on M2, 12 a cell's shapes on M1 and 3 the net itself. Most gaps
are 18 nm on M1 and 27 nm on M2, which meet the layers' spacing of 18 nm
but not the rule's 36 nm. The router of a new session thus checks the
tapered shapes at the rule's spacing, and it cannot move them, since they
sit on the pins.

The whole-block reroute failed for a further reason. A session routed the
unchanged database (305 markers after two passes), then dropped the wires
of the 70 clock-rule nets and called ``detailed_route`` again. The second
call did not read the design again (no ``DRT-0150``), began its first pass
at 305 markers and ended it at 502, with 110 spacing markers on M1 and 207
on M2. A second call in a session keeps the wires that the first one read,
so the wires that the stage dropped before its whole-block reroute were
still there for the router.

In a new session that dropped the wires of the 70 clock-rule nets before
its first call, the router ended clean in four passes (197, 7, 1 and 0
markers).

Pins reached on their M2 shape
------------------------------

The scan flop ``SDFHx1_ASAP7_75t_L`` has an M2 shape on its ``SE`` pin
(0.211 to 1.229 um by 0.036 to 0.054 um) besides the M1 shapes, and the
routing stage reaches many ``SE`` pins with an M2 wire that ends on that
shape rather than with a via at the pin's access point. On layout B, a new
session stopped in its first pass on such a pin, whether it dropped nothing,
only the clock-rule nets, or the test ECO's nets as well::

   [ERROR DRT-1231] Pin u_syndrome/accumulator\[29\]$_SDFFE_PN0P_/SE does not have access point

The pin's net (``net3955``) has 43 ``SE`` pins and only three V1 vias. It
meets this pin with ``NEW M2 ( 27117 84825 ) ( 27930 * 0 )``, whose end lies
on the pin's M2 shape, 1 um from the access point. A second call in the same
session stopped on the same pin, and so did a session with
``-no_pin_access``. Pin access itself is not the difference: ``pin_access``
in a new session gave every one of the 169,380 pins the access point that
the routing stage had stored. On layout A the same stop came in the third
pass of the unchanged database, on ``u_engine0/theta[4][14]``, whose ``SE``
net also ends an M2 wire on the pin's M2 shape. The router thus stops when
it rips up such a net that it read with its wires, and routes it when the
net comes without wires. A new session that dropped ``net3955`` as well as
the clock-rule nets before its first call ended clean (142, 20, 4 and 0
markers).

Fix
---

The ECO procedures at the end of ``flow/lib.tcl`` hold the stage's
placement and routing, and ``flow/eco.tcl`` calls them. ``route_eco`` now
drops the wires of every clock-rule net along with those of every net whose
pins changed or moved, and calls ``detailed_route`` once. The router routes
the clock-rule nets again and tapers them at their pins as the routing
stage does.

When the router stops on DRT-1231, ``route_eco`` runs the calling script
again in a new session, which drops the wires of that pin's net before
routing as well. The nets travel in ``ECO_STUCK_NETS``, and the stage stops
at a fifth. The stage no longer retries within the session and no
longer routes the whole block again, since neither can change what the
router holds.

Test ECO
--------

``make eco_test`` runs ``flow/eco_test.tcl`` on a routed database
(``ECO_TEST_INPUT``, by default the build's ``6_2_route.odb``) and then
``flow/finish.tcl``, both in a folder of their own (``ECO_TEST_DIR``). The
test checks that its net and registers exist, then buffers
``output_protocol`` (``u_queue/_1954_/Y`` to ``u_output/_278_/B``, 49 um
apart on layout A) with a ``BUFx4_ASAP7_75t_L`` halfway, and resizes three
registers from ``SDFHx1_ASAP7_75t_L`` to ``SDFHx2_ASAP7_75t_L``:

- ``u_chien0/count_root[0]``;
- ``u_chien6/shadow_len[0]``;
- ``u_engine0/result_lambda[65]``.

It places and routes the change with the stage's procedures. It fails on a
router marker, a net without wires, a buffer or register that is not as
intended, or an unplaced buffer. On layout B, it ran with the stage as it
now stands and started again once::

   Nets to route again: 17 touched by the ECO, 75 with the clock rule, 0 stuck before
   [ERROR DRT-1231] Pin u_syndrome/accumulator\[29\]$_SDFFE_PN0P_/SE does not have access point
   Starting again in a new session without the wires of net3955
   ...
   Nets to route again: 17 touched by the ECO, 75 with the clock rule, 1 stuck before
   [INFO DRT-0199]   Number of violations = 312.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   Checked: u_queue/net5649 drives u_queue/eco_test_buffer5649, which drives output_protocol; 3 registers resized; every net routed
   ECO TEST PASS: 0 router markers, database .../6_3_eco.odb

On layout A, it did not meet DRT-1231 and ended clean (282, 21, 23 and 0
markers). It ran there twice, before and after the new session on DRT-1231
was added to ``route_eco``, and wrote the same database byte for byte.
Legalization moved the four new and resized cells by at most 0.6 um on
both layouts, and the second session's detailed route on layout B took 18
minutes. The test failed as it should with a database that does not exist,
and, in a copy that names a register of ``u_engine1``, which the one-engine
block does not have, with ``ECO TEST FAIL: no cell
u_engine1/result_lambda\[65\]$_DFF_P_``.

.. list-table::
   :header-rows: 1

   * - Routed database in a new session
     - Markers after each pass
     - End
   * - run 017, incremental route, then whole-block reroute (run 020)
     - 352 at the end of both
     - stopped
   * - A, unchanged
     - 305, 305
     - DRT-1231 in the third pass
   * - A, unchanged, then the clock-rule wires dropped and routed again in
       the same session
     - 502 after the second call's first pass
     - stopped by hand
   * - A, clock-rule wires dropped
     - 197, 7, 1, 0
     - clean
   * - A, test ECO
     - 282, 21, 23, 0
     - clean
   * - B, unchanged, or clock-rule wires dropped
     - first pass not finished
     - DRT-1231
   * - B, clock-rule wires and ``net3955`` dropped
     - 142, 20, 4, 0
     - clean
   * - B, test ECO, second session
     - 312, 29, 15, 0
     - clean

Sign-off of the test layouts
----------------------------

Each test layout was judged by the sign-off command in full, from the
project's root, with a configuration in the development folder. It is the
project's configuration with ``[files]`` pointing at the test's synthesized
netlist, final database and GDS, and a ``[frozen]`` table that starts from
the routed database and keeps logic, clock tree, ports, pins and outline.
It has no ``[[rebuilt]]`` entries, since the committed views belong to run
027's layout and not to a test layout::

   signoff run <folder>/signoff/barcoo_rsd.toml -j 4 --out <folder>/signoff_out

Layout B passed, with its figures compared with ``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed, 200 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: antenna, rebuilt, levels, faults

Layout A failed only ``record``, because the file holds layout B's
figures::

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 7119.8, recorded as 7293.1 (within 146)
           fail wire_length_um: 2.3803e+05, recorded as 2.9022e+05 (within 5.8e+03)
   SIGNOFF FAIL barcoo_rsd (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

On both layouts ``frozen`` counts one cell added, three resized and none
moved or removed. It finds other wires on 76 nets of layout B and 75 of
layout A, of the 93 and 87 nets that the test routed again. Layout A's test
layout has 29.2 ps of setup slack at SS and 5.0 ps of hold slack at FF. The
table compares layout B's sign-off before and after the test ECO.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Layout B
     - Layout B, test ECO
   * - setup WNS, SS, func (ps)
     - 21.5
     - 21.8
   * - hold WNS, FF (ps)
     - 4.3
     - 4.4
   * - latest mean clock arrival (ps)
     - 248.9
     - 248.7
   * - clock skew, port skew (ps)
     - 35.0, 20.0
     - 34.9, 19.8
   * - worst clock slew (ps)
     - 32.7
     - 32.7
   * - wire length (um)
     - 290,217
     - 290,220
   * - vias
     - 498,732
     - 498,784
   * - placed cells, cell area (um2)
     - 51,304, 7,293.1
     - 51,305, 7,293.3
   * - power at the workload (mW)
     - 38.48
     - 38.48
   * - router and judged DRC markers
     - 0, 0
     - 0, 0

The ECO stage itself
--------------------

``flow/eco.tcl`` ran in its early exit on a copy of layout A's routed
database, with the make rule's command and the development folder as its
build folder. The extracted wires needed no repair, so it copied the
database (the same MD5) and dated it after the routed one::

   Extracted: setup 29.7 ps, hold 4.5 ps, 0 slew and 0 capacitance violations
   No ECO needed

Not checked
-----------

The stage's repair path (``repair_design`` and ``repair_timing`` on the
extracted wires, then the same procedures) did not run end to end, because
neither routed database needs a repair. The test ECO covers its placement
and routing. ``make eco`` itself was not run, since the build's stamps would
have rebuilt the block from the floorplan. No ECO that changes a clock-rule
net's pins was tried. Why the router cannot reroute a net that ends on a
pin's M2 shape is not known beyond what is shown above. Rerouting the
clock-rule nets moves the clock tree's wires in every ECO, and only the
sign-off of the test layouts measures what that does to the clocks.
