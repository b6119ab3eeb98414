Release 1.0
===========

Release 1.0 is commit ce6b975. This run is ``make signoff`` in a clean clone
of that commit with an empty build folder, beside the locked limits, at the
default 8 threads, followed by ``signoff run signoff/barcoo_rsd.toml
--release`` on the same build.

``make signoff`` rebuilt the block from RTL to GDS in 55 minutes, built the
hand-off views, ran the sign-off command and then the project's own checks::

   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   signoff: failed steps: none
   signoff: 10 passed, 0 failed

The ``rebuilt`` check passed 3 of 3 (the committed abstract and both timing
models equal the ones just built) and ``record`` 20 of 20 against the figures
of run 027. The release run, with the release bars, then gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` does not exist. The four checks that
do not apply are the frozen layout (nothing is frozen), antenna rules (the
kit has none), hierarchy levels (no hardened child) and faults (none
listed).

Repeatability
-------------

Every database from ``1_synth.v`` to ``6_final.odb``, and the final
netlist, are byte for byte those of run 027, and the views built here equal
the committed ones, which were built from run 027's database. The ECO stage
found nothing to repair (``Extracted: setup 21.5 ps, hold 4.3 ps, 0 slew
and 0 capacitance violations``) and kept the routed database. The GDS and
SPEF differ from run 027's only in their headers' dates.

Register duplication
--------------------

The duplication stage's report (``5_duplicate.rpt``), worst setup slack in
ps at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Fanout
     - Copies
     - Before
     - After repair with copies
     - In the database
     - Result
   * - ``u_engine0/delta[0]``
     - 2
     - 79
     - 4
     - 135.8
     - 219.5
     - 219.5
     - kept
   * - ``u_input/beat_index``
     - 1
     - 52
     - 1
     - 104.4
     - 108.8
     - 102.7
     - tried and undone (gain under 5 ps)

After the undo ``u_input/beat_index`` ends 1.7 ps below its slack before
duplication, because the repair that ran with the copy also resized other
cells on its paths, and the undo restores only the register's own tree.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - latency (``scripts/check_latency.tcl`` on the sign-off bench logs)
     - 280 cycles in every codeword of 9 runs, limit 304
   * - scan shift through all 12 chains of the final netlist
     - pass, chains of 472 and 471 flops
   * - four-state simulation, RTL and final netlist
     - 19 of 19 each
   * - SLVT share
     - 18.23% of 51,304 cells
   * - placed cells against the planned size
     - 53,464 with 2,160 taps, +4.8% against 51,000
   * - floorplan
     - 54.0% at the floorplan, every unit in its band (``u_store`` 89.4%,
       ``u_delay`` 92.2%, every other unit 98.9% or more), centres in band
       order, regions 31.0 to 68.0% placed against the 75% limit
   * - clock report
     - ``core_clk`` 35.0 ps of skew at SS (limit 44.4), ``axi_clk`` 9.7 ps
       (limit 88.9)

The floorplan check on the final database also lists the clock tree's
buffers inside the engine (named ``clkbuf_..._u_engine0\/...``) as units of
the engine band with no area, because their names hold the unit's name. They
do not change any verdict, but the list reads wrongly. The check is
unchanged in this release.

Not checked by this run: the ECO stage's test repair on this layout (see
``025_eco_test.rst``), and flat timing with a chip.
