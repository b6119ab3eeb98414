SRAM straps at half pitch: first passing sign-off
=================================================

This run is ``make signoff`` in a clean clone of 2a8881c with an empty build
folder, followed by ``signoff run signoff/barcoo_rsd.toml --record`` on the
same layout from the checkout at 3ba667a, whose flow files are the same.
It adds one change to run 018: the M5 straps over the SRAMs at 1.08 um in
place of 2.16 um.

Static drop at the SRAMs
------------------------

Run 017 passed the static drop by 0.02 points of the 3% limit. Its worst
nodes were the SRAM supply pins, at 20.9 mV, against at most 12 mV for the
standard cells. The current report of that run showed why: sign-off feeds
each SRAM's current (3.2 mW, 4.5 mA) in near the macro's origin, and 1.6 mA
of it climbed a single M5 to M8 stack::

   M8,74.7870,51.1870,M8,81.1200,50.4430,2.659e-03
   M7,83.2800,50.4430,M8,83.2800,50.4430,1.611e-03
   M7,81.1200,50.4430,M8,81.1200,50.4430,1.520e-03

The power grid of run 017's final layout was laid again in development
sessions with three variants of the SRAM grid, and the sign-off command's
``ir`` check run on each (``--only ir``, a configuration of its own pointing
at each copy):

.. list-table::
   :header-rows: 1

   * - SRAM grid
     - VDD drop
     - VSS drop
   * - as built, laid again (control)
     - 2.98%
     - 2.96%
   * - M5 straps at 1.08 um
     - 2.14%
     - 2.15%
   * - stacks of up to seven rows
     - 2.34%
     - 2.34%
   * - both
     - 1.76%
     - 1.77%

The control gave the figures of the built layout, so the comparison holds.
The flow took the first variant, since it keeps the stacks that passed DRC
in run 017; seven-row stacks, which would reach 1.76%, have not been through
DRC.

Flow
----

Stage timing matched run 018 through the tree (47.0 ps setup at SS and
4.3 ps hold at FF after placement, 16.6 ps and 9.8 ps after the tree). The
repair after global routing found 8 slew violations and inserted 7 buffers
in 6 nets; detailed routing ended clean after seven passes (12,304 markers
after the first). The ECO stage found nothing to repair::

   Extracted: setup 39.2 ps, hold 4.3 ps, 0 slew and 0 capacitance violations
   No ECO needed

Hold repair inserted 413 buffers at placement, 1,552 after the tree and 107
after global routing.

Sign-off
--------

``make signoff`` ended ``SIGNOFF FAIL`` with 26 checks passed: the slew row
in ``signoff/pending`` no longer matched a miss, and ``runs/signoff.csv``
was not recorded yet. With the pending rows removed (dfe071f, 3ba667a), the
run that recorded the figures passed::

   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed, 682 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barcoo_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the configuration with the locked limits in that
run and passed. The project's own checks (scan shift, four-state simulation
on the RTL and the final netlist, SLVT share, floorplan and the clock
report) passed in the ``make signoff`` run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - This run
   * - standard cells (no fill, decap or tap)
     - 59,770
     - 59,768
   * - cell area (um2)
     - 8,274.1
     - 8,273.6
   * - SS setup WNS, extracted, func (ps)
     - 42.6
     - 39.3
   * - FF hold WNS, extracted, both modes (ps)
     - 5.0
     - 4.3
   * - IR drop, VDD
     - 2.98%
     - 2.15% (15.0 mV)
   * - power at the workload (mW)
     - 45.9
     - 45.9
   * - clock skew, worst clock slew (ps)
     -
     - 30.0, 31.0
   * - judged DRC markers
     - 0
     - 0
