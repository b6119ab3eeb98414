Clean rebuild to a passing sign-off
===================================

This run is ``make signoff`` in a clean clone of b5aa313 with an empty build
folder, beside the locked limits, so that the lock check compared them. The
clone took a467b76, which adds ``runs/signoff.csv``, before its sign-off
step began; the flow files did not change. Its flow is that of run 019 with
one change that does not touch the layout: the ECO stage dates the database
that it copies, so that a later ``make`` does not run the stage again.

Sign-off
--------

The sign-off command passed, with the lock and the figures of run 019
compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` itself then reported the step as failed: it read the
verdict as a whole line, ``SIGNOFF PASS``, where the command prints the
design's name and counts after it, and no run had passed before to show it.
The step now reads the verdict by its prefix (a895ee3); on the saved output
of run 019's first sign-off (``SIGNOFF FAIL``) and of a partial run
(``SIGNOFF PARTIAL``) it still fails. ``make signoff`` was run again in the
same clone at a895ee3. No stage ran again, since the content of every
stage's inputs was unchanged, and it ended::

   SIGNOFF PASS barcoo_rsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   signoff: failed steps: none
   signoff: 7 passed, 0 failed

Repeatability
-------------

Every stage through the repair after global routing gave the figures of
run 019, to the cell and the tenth of a picosecond. Detailed routing did
not repeat: its first pass left 12,151 markers against 12,304 in run 019,
and it ended clean after five passes against seven. The routed layouts
therefore differ, and the extracted figures with them (setup 44.3 ps
against 39.3 ps, wire length 289,988 um against 289,893 um). Run 019 ran
beside another flow on the 15 cores, and this run beside development
work, so the router's threads met different loads; whether that is the
cause is not known. Each figure stays well within the 2% that the sign-off
check ``record`` allows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - This run
   * - standard cells (no fill, decap or tap)
     - 59,768
     - 59,768
   * - SS setup WNS, extracted, func (ps)
     - 39.3
     - 44.3
   * - FF hold WNS, extracted, both modes (ps)
     - 4.3
     - 4.4
   * - IR drop, VDD
     - 2.15%
     - 2.15% (15.0 mV)
   * - power at the workload (mW)
     - 45.9
     - 45.9
   * - clock skew, worst clock slew (ps)
     - 30.0, 31.0
     - 30.5, 31.5
   * - ``core_clk`` skew at SS, own clock report (ps)
     - 24.0
     - 24.5
   * - judged DRC markers
     - 0
     - 0

ECO fallback, development run
-----------------------------

No run since 017 needed the ECO stage, so its repair and reroute were tried
in a development run on the routed database of run 017, which has the slew
misses. The stage found the 48 slew violations, inserted 3 buffers in 3
nets, dropped the wires of 6 nets, and routed incrementally. It met
DRT-1231 once and dropped that pin's net (``net2537``), as designed, and
then stayed at 352 markers for the remaining passes::

   Detailed route violations: 352
   Routing again without the wires of all 59873 routed nets

345 of the 352 markers are spacing between clock nets, which carry the
clock rule, and the M1 and M2 supply rails, on nets that the ECO had not
touched; the routing stage left none of them. The ECO session reads the
rule from the database where the routing stage created it, and that
difference was the first suspect. The whole-block reroute that followed
ended the same way, and the stage stopped::

   [INFO DRT-0199]   Number of violations = 12426.
   [INFO DRT-0199]   Number of violations = 1497.
   [INFO DRT-0199]   Number of violations = 904.
   [INFO DRT-0199]   Number of violations = 357.
   [INFO DRT-0199]   Number of violations = 352.
   ...
   FLOW FAIL: 352 routing violations after the ECO, see .../6_3_eco_drc.rpt

The same 352 markers, on the same layers (125 on M1, 226 on M2, one on M3),
came back with every wire routed anew, so they come from the ECO session's
setup rather than from the wires that it keeps. A probe read the clock rule
from the routed database and created it again as the routing stage does:
both give M1 to M3 18 nm wide at 36 nm spacing and M4 24 nm at 48 nm, so
the rule's values are not the difference. The ECO stage cannot yet route a
repair on this block; the next step is to compare the router's settings in
the two sessions.
