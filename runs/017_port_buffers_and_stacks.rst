Port buffers, supply stacks and the clock rule
==============================================

This run rebuilt the layout from placement with the fixes of run 016: input
ports buffered at placement, the M5 to M8 supply stacks held to four rows of
cuts, and the clock rule at the layers' minimum width (``make final`` at
4e49698, with the routing stage of 7bfe143). It was then signed off in
full.

Flow
----

Buffering the 88 input ports that have loads took the worst setup path at
placement from +0.8 ps to +47.0 ps. That path still runs from ``rst_n``
into the output stage, now through 6 levels of logic where it had 9, since
the port's own buffer takes the reset's fanout off the external driver of
the constraints. Duplication now found two registers:

.. code-block:: text

   register                                      bits  fanout copies    before     after
   u_engine0/delta[0]                               2     110      6     122.5     135.6
   u_input/port_valid                               1      60      1     147.4     147.0

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Run 016 SS setup WNS (ps)
     - Run 016 FF hold WNS (ps)
   * - placement
     - 47.0
     - 4.3
     - 0.8
     - 5.0
   * - clock tree, after repair
     - 16.6
     - 9.8
     - 12.1
     - 9.9
   * - global route, after repair
     - 14.5
     - 10.0
     - 11.4
     - 10.0
   * - final, extracted
     - 45.8
     - 4.5
     - 42.2
     - 2.2

Global routing left no overflow and detailed routing no violation. The tree
took 413 hold buffers, against 1,741 in run 016, and routing repair 107.
(Correction, written with run 019: 413 is the count of placement's hold
repair. The clean rebuilds of runs 018 and 019, whose stage timing matches
this run's, inserted 413 hold buffers at placement and 1,552 after the
tree; this run's own log of the tree stage was not kept.)

Sign-off
--------

``SIGNOFF FAIL`` with 27 checks passed. DRC, structure and the port buffers
now pass. Setup at SS is 46.4 ps and hold at FF 4.5 ps in both modes. Two
checks failed::

   FAIL  electrical   7 of 13 items passed, 258 s
           fail slew/func/SS: 28 pins over; worst u_syndrome/_4295_/B 0.3314 ns (at most 0.32), u_syndrome/_4296_/A2 0.3314 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst u_syndrome/_4295_/B 0.3553 ns (at most 0.32), u_syndrome/_4296_/A2 0.3553 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s

Every pin over the limit is a load of one net, ``u_syndrome/net1492``: a
BUFx10 at (49.9, 87.3) um that drives 70 accumulator gates about 35 um to
its west. Routing repair saw the net under the limit on global-route
parasitics, and the extracted wire gives 11% more slew. The ECO stage now
runs on any slack, slew or capacitance violation of the extracted wires,
and repairs slew and capacitance with a 15% margin before timing
(7a98b54).

IR drop
-------

Static IR drop rose from 1.57% to 2.98% of the supply, against the
specification's 3%. Each M5 to M8 stack now has four cuts on each via
layer where it had up to 21, so the stacks between the M5 straps and the
mesh carry the current through about a fifth of the cuts. Stacks with up to
seven rows would keep the M6 landings at 522 nm, under the 640 nm limit and
off its multiples of 64 nm, with 1.75 times the cuts. That change needs the
power grid and everything after it again, and it is not made yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - This run
   * - standard cells (no fill, decap or tap)
     - 60,291
     - 59,763
   * - cell area (um2)
     - 8,378.6
     - 8,271.4
   * - utilization (cells, taps and macros)
     - 56.7%
     - 56.0%
   * - power at the workload (mW)
     - 45.9
     - 45.9
   * - IR drop
     - 1.57%
     - 2.98%
   * - clock skew (ps)
     - 43.6
     - 28.4
   * - judged DRC markers
     - 88
     - 0

Timing ECO
----------

The ECO stage (``flow/eco.tcl``) takes the routed database, extracts it in
an OpenROAD session of its own, since extraction drops the router's patches
from the database that it reads, and reads the SPEF back at each corner. It
first read the constraints before the parasitics and saw 26.7 ps of setup
where the final stage and sign-off saw 42.2 ps on the same wires of run 016,
because the port budgets then took a reference register away from the mean
clock arrival. With the constraints read after the parasitics it matches
the final stage (42.2 ps of setup, 2.2 ps of hold at FF). The routing
stage now also reads the constraints again on global-route parasitics.

On the routed database of this run the ECO found the same slew violations
as sign-off and repaired them with three buffers on three nets::

   Extracted: setup 45.8 ps, hold 4.5 ps, 48 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   Nets to route again: 6

Its incremental detailed route left 484 markers after the first pass, which
is slow to converge on this block. That development run was stopped before
the route finished, so whether the repaired net meets the slew limit on
extracted wires is not yet known.

Clean rebuild
-------------

``make signoff`` was started in a clean clone of 7bfe143, with an empty
build folder, and moved to 7a98b54 before its ECO stage began. Stage timing
matched this run's through the repair after global routing. Its detailed
route then differed in the first pass (12,470 markers against 12,290), and
ended clean. The flow in the two runs differed only by a rewrite of the port
buffer procedure in ``flow/lib.tcl``, so whether detailed routing repeats
exactly at 8 threads is not established. Its ECO stage was killed by mistake
along with the development run above, and ``make signoff`` resumed it. The
ECO found 30 slew violations and repaired 4 nets, and its detailed route
stopped in the third pass::

   [ERROR DRT-1231] Pin u_chien1/shadow_len\[2\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 103 DRT-1231

That pin is on a net that the ECO had not touched. The stage now catches
this error, drops the wires of that pin's net and routes again, up to four
times (d459362). The rebuild was resumed with that stage. It stopped again
on DRT-1231 in its third pass, dropped the wires of ``net2537`` and routed
again, and had 884 markers after the first pass of that route when this
record was written. No clean rebuild has reached the final stage yet, and
the incremental route of the ECO is slow to converge on this block: a
reroute of every wire on the kept guides may serve better.
