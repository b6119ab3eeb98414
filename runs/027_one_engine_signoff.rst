One-engine layout with fenced units, signed off
================================================

This run took the one-engine netlist through the whole flow of 9237817
(unit fences, run 024) in a clone of that commit beside the locked limits,
at 8 threads, and signed it off with ``signoff run signoff/barcoo_rsd.toml
-j 8 --record``. Synthesis came from a build of the same inputs, and every
later stage ran in the clone. The ECO stage found nothing to repair on the
extracted wires and kept the routed database.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  drc          3 of 3 items passed, 715 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barcoo_rsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are those of ``runs/signoff.csv`` from ebe1de5 on.

The worst setup path at SS runs from ``in_valid`` on the west edge to a
statistics counter of the register block at the south centre, across the
engine's band (+21.5 ps). The worst hold path at FF is a scan path inside
``u_chien4`` (``pass_degree[1]`` to the ``SI`` of ``shadow_coef[52]``,
+4.3 ps).

Routing
-------

Global routing ended with no overflow and 374,923 um of wire. Detailed
routing took five passes: 10,173, 1,054, 523, 10 and 0 markers.

Own checks
----------

On the final database and netlist: the scan shift through all 12 chains
passed, the SLVT share is 18.23% of 51,304 cells, the floorplan check
passed with every unit inside its band, and the clock report gives
``core_clk`` 35.0 ps of skew at SS over 5,598 registers and ``axi_clk``
9.7 ps over 61. The four-state simulation on the final netlist failed with
the bench of that commit (``FAIL codewords: 3 out, 6 expected``), because
the bench sent codewords 64 cycles apart and the one-engine guard dropped
every other start. With the bench spaced by the engine count (4d1b409) it
passed 19 of 19 on the same netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020, two engines
     - This run, one engine
   * - cells after synthesis
     - 57,076
     - 48,330
   * - placed standard cells
     - 59,768
     - 51,304
   * - die (um)
     - 170.0 x 107.7
     - 159.5 x 101.3
   * - SS setup WNS, extracted, func (ps)
     - 44.3
     - 21.5
   * - FF hold WNS, extracted, both modes (ps)
     - 4.4
     - 4.3
   * - IR drop, worst rail
     - 2.15%
     - 1.92% (13.5 mV, VSS)
   * - power at the workload (mW)
     - 45.9
     - 38.5, of which 15.9 in the SRAMs
   * - leakage, typical corner (mW)
     - 0.81
     - 0.80
   * - clock skew, worst clock slew (ps)
     - 30.5, 31.5
     - 35.0, 32.7
   * - wire length (um)
     - 289,988
     - 290,217
   * - judged DRC markers
     - 0
     - 0
   * - mutants, all and control
     - 93%, 90%
     - 90%, 85%

The fences cost wire. The same netlist placed with the regions as guides
only (the flow of a8cb9c2, built beside this run) routed with 238,029 um
of wire against 290,216 um here, 22% less, and reached +29.7 ps of setup
and +4.5 ps of hold on the flow's own extraction, against +21.5 ps and
+4.3 ps here. In the guided placement most units' cells lay outside their
regions (run 011), so its shorter wires came with a floorplan that did not
say where a unit lies.

A clean clone of f9f14b8 with an empty build folder rebuilt the flow at 8
threads and wrote the same databases as this run, byte for byte, from
``1_synth.v`` to ``6_final.odb`` and ``6_final.v``.

Not checked by this run: the hand-off views, since the sign-off
configuration listed no ``[[rebuilt]]`` view yet, and ``make signoff``'s own
step summary, since the own checks were run one by one.
