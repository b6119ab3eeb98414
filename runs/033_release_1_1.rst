Release 1.1
===========

Release 1.1 is commit 5cff829. This run is ``make signoff`` in a clean
clone of it under /work, with an empty build folder and the locked limits
and bench beside it, at the default 8 threads, followed by ``signoff run
signoff/barcoo_rsd.toml --release`` on the same build. The RTL is frozen at
45069ac, and the locked top-level bench is the one that judged release 1.0.

Sign-off
--------

The flow needed no ECO (extracted setup 23.6 ps, hold 9.2 ps), and the
sign-off command passed with the lock, the recorded figures and the
committed views compared::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of the sign-off equals run 032's. The synthesized netlist, the placed, routed and final
databases and the abstract, timing models and netlist of the views are byte
for byte those of run 032. The GDS and the SPEF differ only in their time
stamps: KLayout's layout comparison finds the two GDS files equal, and the
SPEF files differ only in their ``*DATE`` line.

The project's own checks::

   signoff:   views                passed        144 s
   signoff:   signoff_run          passed        555 s
   signoff:   latency              passed          0 s
   signoff:   scan_shift           passed         72 s
   signoff:   fourstate_rtl        passed         26 s
   signoff:   fourstate_final      passed        133 s
   signoff:   slvt                 passed          2 s
   signoff:   cells                passed          2 s
   signoff:   floorplan            passed         14 s
   signoff:   ports                passed          1 s
   signoff:   clock_report         passed         78 s
   signoff: 11 passed, 0 failed

The release run on the same build::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: the commit has no pending list.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 028)
     - Release 1.1 (this run)
   * - placed cells, taps apart (taps)
     - 51,304 (2,160)
     - 43,613 (1,983)
   * - cells after synthesis
     - 48,330
     - 40,233
   * - die
     - 159.5 x 101.3 um, 16,151 um2
     - 149.1 x 95.0 um, 14,170 um2
   * - setup at SS (func)
     - +21.5 ps
     - +23.6 ps
   * - hold at FF (func and shift)
     - +4.3 ps
     - +9.2 ps
   * - static IR drop, worse rail
     - 1.92%
     - 1.98%
   * - power at the workload, leakage at TT
     - 38.5 mW, 0.80 mW
     - 36.0 mW, 0.79 mW
   * - wire
     - 290,217 um
     - 233,750 um

Port registers
--------------

``scripts/check_port_registers.tcl`` on the final database lists every
port's first or last register (``make check_port_registers`` prints each
bit). Grouped by port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - Unit
     - Placed at x (um)
   * - ``in_valid``
     - ``port_valid`` and its copy from the duplication stage
     - ``u_input``
     - 4.5 to 4.9
   * - ``in_start``
     - ``port_start``
     - ``u_input``
     - 10.8
   * - ``in_hard[31:0]``, ``in_rel[15:0]``, ``in_weak[11:0]``
     - ``port_hard``, ``port_rel``, ``port_weak``, one flop a bit
     - ``u_input``
     - 3.0 to 8.0
   * - ``out_valid``, ``out_start``, ``out_data[31:0]``, ``out_fail``,
       ``out_corrections[3:0]``, ``out_winner[2:0]``
     - the register of the same name, one flop a bit
     - ``u_output``
     - 145.6 to 145.9
   * - every ``axi_*`` input that the block reads, clock and reset included
     - the write and read channel registers, CONTROL, CLEAR and the
       address registers
     - ``u_regs``
     - 51 to 65
   * - every ``axi_*`` output
     - the register of the same name (bit 0 of both responses is a tie
       cell)
     - ``u_regs``
     - 51 to 63
   * - ``scan_in``, ``scan_out``
     - the first and last flop of each chain (not judged)
     - eight units
     -

::

   PORT REGISTER CHECK PASS

No input reaches ``u_regs`` but the AXI ones, so the path from ``in_valid``
into the DROPPED counter that bound release 1.0 is gone. The worst setup
path now runs from ``rst_n`` into ``u_queue``'s Forney flip register.

Test ECO
--------

``make eco_test`` ran on a copy of this layout's routed database (run 032's
``6_2_route.odb``, the same file) at 4 threads in a folder of its own. The
test ECO buffers the long net ``output_protocol`` and resizes three
registers, and the ECO stage's one-call route finished it clean, with no
retry in a new session::

   Detailed route violations: 0
   ECO TEST PASS: 0 router markers, database .../eco11/6_3_eco.odb

The sign-off command then judged the test layout in full, with a
configuration that names the test's final database and GDS, a ``[frozen]``
table that starts from the routed database and keeps logic, clock tree,
ports, pins and outline, and no ``[[rebuilt]]`` entries::

   PASS  frozen       5 of 5 items passed, 212 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` counted 1 cell added, 3 resized, none moved or removed, and 67
nets routed again. The test layout has 23.9 ps of setup slack at SS and 8.5
ps of hold slack at FF. The ECO stage's retry after a pin without access
point (DRT-1231) was not needed, so it is still not run on a release
layout.

CI
--

``.ci/run`` on a clean clone of 5cff829 with an empty ``HOME`` passed all 16
steps in 1,044 s of wall time, while this run's flow and the test ECO's
sign-off used the same machine::

   ci: wall time 1044 s
   ci: 16 passed, 0 failed

Two engines
-----------

The two-engine setting of the release RTL (45069ac) went through the whole
flow to a final database in a folder of its own at 4 threads, to compare
the two settings on the final database, as the specification's section
Engine count does. It was not signed off. ``scripts/check_cells.tcl`` fails
it, as it must for the other setting::

   check_cells: 55352 placed standard cells (2257 of them taps), planned 45500, difference +21.7%
   check_cells: 53095 placed standard cells without taps, estimate 47000
   FAIL: 53095 placed cells without taps exceed the estimate of 47000 by 6095

Its extracted timing before fill was +32.2 ps of setup at SS and +9.6 ps
of hold at FF, with no ECO. At placement it counted 50,565 cells without
taps, against 41,231 for one engine in run 031.

Not run: flat timing inside a chip, and the ECO stage's repair on a
release layout, since no repair was needed.
