Full-rate derivative
====================

This run is the first build of ``barcoo_rsd_x2``, the frozen RTL of
45069ac at two engines, with ``make final DESIGN=barcoo_rsd_x2`` at the
level's pinned 7 threads in the working tree of bf5304f, followed by ``make
signoff DESIGN=barcoo_rsd_x2`` on that build. The same commit rebuilt
``barcoo_rsd``'s synthesized netlist and its scan, floorplan and grid
databases, which equal release 1.1's byte for byte, so freezing its core
in sites and rows left it as it was.

Floorplan
---------

The scan netlist at two engines sized the frozen outline exactly (6,991 um2
of cells and 1,258 um2 of macros, 54.0% of a core of 156.276 x 97.740 um).
The bands take 0 to 14%, 14 to 40%, 40 to 50%, 50 to 84% and 84 to 100% of
the width. The engines share the engine band, each nearly square::

   Region u_engine0     41.3 x  48.3 um at (  23.5,  51.6), 59.2% of 1983.4 um2 free
   Region g_engine1.u_engine1   41.3 x  49.4 um at (  23.5,   2.2), 59.0% of 2030.5 um2 free

The floorplan check on the final database::

   ok   core barcoo_rsd_x2     core 156.276 x 97.740 um from (2.16, 2.16), frozen 156.276 x 97.740 um from (2.16, 2.16)
   ok   engine u_engine0       region 41.3 x 48.3 um from y 51.6 to 99.9, 1.17:1, at most 1.25:1, northmost
   ok   engine g_engine1.u_engine1 region 41.3 x 49.4 um from y 2.2 to 51.6, 1.20:1, at most 1.25:1, south of the one before

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement
     - 51.0
     - 4.4
     - 50,565 cells and 2,257 taps, 20.6% SLVT
   * - clock tree, before repair
     - 9.2
     - -22.5
     -
   * - clock tree
     - 18.6
     - 18.3 (SS)
     - 1,804 hold buffers
   * - global route, after repair
     - 5.9
     - 14.8
     - no overflow, 109 hold buffers
   * - final, extracted
     - 32.2
     - 9.6
     - 0 router markers, no ECO needed

Register duplication kept copies for three engine registers and one input
register, each with its placed worst slack::

   register                                      bits  fanout copies    before     after     final  result
   g_engine1.u_engine1/delta[0]                     5     125     13      62.0     145.0     145.0  kept
   g_engine1.u_engine1/gamma                        1     132      7     149.6     237.5     237.5  kept
   u_engine0/delta[0]                               2      82      3     143.1     207.8     207.8  kept
   u_input/port_valid                               1      63      1      97.5     105.6     105.6  kept

Sign-off
--------

Every check of the sign-off command passed but ``rebuilt`` and ``record``,
which had no committed views and no recorded figures for the level yet::

   PASS  slack        36 of 36 items passed, 215 s
   PASS  ir           2 of 2 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 530 s
   SIGNOFF FAIL barcoo_rsd_x2 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``make views_commit DESIGN=barcoo_rsd_x2`` copied the views, and ``signoff
run signoff/barcoo_rsd_x2.toml --record`` on the same build then passed
(``SIGNOFF PASS barcoo_rsd_x2: 29 passed``) and wrote the level's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, func and shift
     - +32.2 ps, +2348.98 ps
   * - hold at FF, both modes
     - +9.6 ps
   * - static IR drop, worse rail
     - 1.82% (12.8 mV)
   * - power at the workload, SRAMs, leakage at TT
     - 42.7 mW, 15.9 mW, 0.82 mW
   * - wire
     - 299,566 um
   * - placed cells without taps, synthesized cells
     - 53,095, 49,540
   * - clock skew at SS, mean insertion, registers
     - 36.4 ps (limit 44.4), 230.9 ps, 5,406
   * - SLVT share
     - 19.8%
   * - mutants (all, control), coverage
     - 29 of 30, 18 of 20, 100% of lines and branches

Own checks
----------

Ten of the eleven own checks passed: views, latency (224 cycles in every
codeword of the nine runs), scan shift through all 12 chains, four-state on
the RTL, SLVT, cells (55,352 placed cells against the planned 55,500), the
floorplan, the port registers and the clock report. The cell check fails
on a bad input for this level: given release 1.1's final database as
``barcoo_rsd_x2``, it reports::

   FAIL: 45596 placed cells differ from the planned 55500 by -17.8%, more than the 10% allowed

The four-state run on the final netlist failed::

   FAIL out_corrections: unknown in 128 of 1099 cycles, first in cycle 264
   FAIL out_winner: unknown in 128 of 1099 cycles, first in cycle 264
   FAIL out_data: unknown in 192 of 384 cycles, first in cycle 264
   FAIL SRAM controls: 6 enabled edges with an unknown write enable or address
   15 passed, 4 failed

The synthesized netlist fails the same way, and the RTL passes. The unknown
comes from the Chien counter ``u_chien6``, whose working coefficient
registers have no reset and are loaded at each pass start. Synthesis built
the load multiplexer of bit 21 as ``AO22(pass_start, load, B1, B2)``, where
``B1 = AO21(~e, ~pass_start, t)`` and ``B2 = OAI21(pass_start, ~e, t)`` and
``t`` is the step value. With ``pass_start`` high, ``B1 & B2`` reduces to
``t & ~t``, which is 0 for any value of ``t``, but the cell models give an
unknown when ``t`` is still unknown from power-up. The bit then carries the
unknown through the stepping into the first two passes' root counts, the
winner and the first two codewords' outputs, and it clears from the third
codeword on. The sign-off command's gate simulation, which starts the
netlists from three random states and from all ones, passed every run, and
its equivalence check passed, so the unknown is the simulation's
pessimism and not a dependence on the power-up state. The check is left as
it is and counts as a miss of this level. One engine's netlist has no such
structure (run 033).
