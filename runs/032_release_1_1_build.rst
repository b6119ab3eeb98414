First build of release 1.1
==========================

This run is ``make signoff`` in a clean clone of d9c6bd5 under /work, with
an empty build folder and the locked limits and bench beside it, at the
default 8 threads. It rebuilt the block from the frozen RTL (45069ac) to
GDS and the views, ran the sign-off command and then the project's own
checks. Its layout is the one that release 1.1 records.

The flow needed no ECO, and the extracted timing before fill was::

   Extracted: setup 23.6 ps, hold 9.2 ps, 0 slew and 0 capacitance violations
   No ECO needed

The sign-off command passed every check but two, which had to fail: the
committed views and ``runs/signoff.csv`` still held release 1.0::

   FAIL  rebuilt      0 of 3 items passed, 0 s
           fail views/barcoo_rsd.lef: differs from build/barcoo_rsd/views/barcoo_rsd.lef
   FAIL  record       12 of 20 items passed, 0 s
           fail synth_cells: 40233, recorded as 48330 (within 967)
   SIGNOFF FAIL barcoo_rsd (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
   signoff: 10 passed, 1 failed

The ten own checks passed: latency, scan shift, four-state simulation on
the RTL and on the final netlist, SLVT share, cell count, floorplan, port
registers, clock report and views. ``make views_commit`` then copied the
abstract and both timing models into ``views/``, and ``signoff run
signoff/barcoo_rsd.toml --record`` on the same build wrote
``runs/signoff.csv``::

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barcoo_rsd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both were committed in 5cff829, with the pending list removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 40,233
   * - placed cells, taps apart (with taps)
     - 43,613 (45,596)
   * - die, core
     - 149.094 x 95.04 um, 144.774 x 90.72 um
   * - setup at SS, func and shift
     - +23.6 ps, +2339.9 ps
   * - hold at FF, func and shift
     - +9.2 ps, +9.2 ps
   * - static IR drop, VDD and VSS
     - 1.98% (13.8 mV), 1.94% (13.6 mV)
   * - power, SRAMs, leakage at TT
     - 36.0 mW, 15.9 mW, 0.79 mW
   * - wire
     - 233,750 um
   * - ``core_clk`` skew at SS, registers
     - 24.8 ps, 4,824
   * - SLVT share
     - 20.2%
   * - mutants, all and control
     - 29 of 30, 17 of 20

The worst setup path runs from ``rst_n`` into ``u_queue``'s Forney flip
register, and the worst hold path from the DROPPED count in ``u_regs`` to
``axi_rdata``, a path from ``core_clk`` to ``axi_clk`` that carries the 20
ps between the clock pins. At SS the timing models give a worst ``in_*``
setup arc of -62.9 ps against 534 ps and a worst ``out_*`` clock-to-output
arc of 336.5 ps against 444 ps.

Not done in this run: the release bars and the test ECO, which run 033
covers.
