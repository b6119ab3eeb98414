Release 1.2
===========

Release 1.2 is commit ef369a0. This run is ``make signoff`` and ``make
signoff DESIGN=barcoo_rsd_x2`` started side by side in one clean clone of
ef369a0 under /work, with an empty build folder and the locked limits and
bench beside it, each level at its pinned thread count (8 and 7), followed by
``signoff run signoff/LEVEL.toml --release`` for each level on the same
build, each with an ``--out`` folder of its own. The RTL is frozen at
45069ac, and the locked bench is unchanged.

Rebuilt databases
-----------------

``barcoo_rsd``'s synthesized netlist and final database equal run 033's,
and ``barcoo_rsd_x2``'s equal run 034's (SHA-256)::

   deac52832e0ba14494c369e0444021dc9511eaf60dd05b509caeb165a0f75b37  barcoo_rsd/1_synth.v       (run 033: same)
   26efb90dd5ecc9f49aaf0f104067230e3db6fd694b759ee98dfe537f76e2c8cc  barcoo_rsd/6_final.odb     (run 033: same)
   7fb314f1b9cf6cfe11ed33e26df935e36623d1e727e0417ba0f9bcb1033c9311  barcoo_rsd_x2/1_synth.v    (run 034: same)
   94327c75d156098297d21f19853d73276c3439768a3bdb925809d6282fa38d7e  barcoo_rsd_x2/6_final.odb  (run 034: same)

The placed and routed databases of ``barcoo_rsd`` and the abstract and
timing models of both levels are also byte for byte those of the earlier
runs, so the committed views passed the check ``rebuilt``.

barcoo_rsd
----------

The sign-off command passed with the lock, the recorded figures and the
committed views compared, and every own check passed::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff barcoo_rsd: 11 passed, 0 failed

The release run on the same build::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barcoo_rsd: 30 passed; not applicable: frozen, antenna, levels, faults

barcoo_rsd_x2
-------------

The sign-off command passed with the lock, the recorded figures and the
committed views compared::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barcoo_rsd_x2: 30 passed; not applicable: frozen, antenna, levels, faults

Ten of the eleven own checks passed. The four-state run on the final
netlist failed as in run 034, from the cell models' pessimism in
``u_chien6``::

   signoff barcoo_rsd_x2:   signoff_run          passed       1003 s
   signoff barcoo_rsd_x2:   latency              passed          0 s
   signoff barcoo_rsd_x2:   scan_shift           passed        118 s
   signoff barcoo_rsd_x2:   fourstate_rtl        passed         15 s
   signoff barcoo_rsd_x2:   fourstate_final      failed        103 s
   signoff barcoo_rsd_x2:   cells                passed          4 s
   signoff barcoo_rsd_x2:   floorplan            passed         18 s
   signoff barcoo_rsd_x2: 10 passed, 1 failed

In a scratch copy of the RTL, a synchronous reset on the Chien counters'
working coefficients took that miss away: the synthesized two-engine
netlist then passed the four-state run (19 passed, 0 failed) with 49,515
cells against 49,540. The change alters ``barcoo_rsd``'s netlist as well,
so it is not in this release, which rebuilds release 1.1's block.

The release run on the same build::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS barcoo_rsd_x2: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open in either release run: the commit has no pending list.

Every figure of both levels equals that of run 033 or run 034.

Test ECO on the derivative
--------------------------

``make eco_test DESIGN=barcoo_rsd_x2`` on a copy of run 034's routed
database, in a folder of its own, added a buffer on a long net of the
tracker queue and resized three registers. Detailed routing ended with no
marker in one call (17 nets touched by the ECO and 84 with the clock rule
routed again), so the retry after a pin without access point did not fire.
The sign-off command on the test layout, with its own configuration that
names the routed database as the frozen start, passed (``SIGNOFF PASS
barcoo_rsd_x2: 30 passed``, ``frozen`` 5 of 5), with setup +31.9 ps at SS
and hold +8.8 ps at FF.
