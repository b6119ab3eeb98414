Wrong netlist from ABC without an inverter
==========================================

The sign-off command's gate simulation (``signoff run --only gatesim``) ran
the bench on the synthesized netlist of run 008, and every run failed from
the first cycle, with ``out_valid`` high during the reset::

   ERROR cycle 1: output expected idle and zero, seen valid 1 start 0 data 00000000 fail 0 corrections 0 winner 0
   ERROR cycle 1: axi_bvalid expected 0, seen 1
   ERROR cycle 1: axi_rvalid expected 0, seen 1

The four-state simulation of the same netlist failed 14 of its 19 items in
the same way. The netlist itself was wrong. The output stage's valid flop is
a ``DFFHQN`` whose D input must be the inverse of ``rst_n & (start | run)``,
and ABC had mapped it as ``AO21(_000_, start, rst_n)``, which drops both
inversions. A simulation of that module alone with the kit's cell models
showed ``out_valid`` high in reset and low after a start.

Cause
-----

Run 003 barred ABC from the SLVT inverters and from every clock inverter,
to hold the SLVT share. ABC's library then had no inverter that its genlib
reader would take, and every ABC call warned::

   ABC: Warnings: genlib library reader cannot detect the invertor gate.

ABC goes on after that warning, but it loses inversions in the mapped
netlist. Nothing in the flow read the warning, and placement and timing
repair do not check function, so runs 003 to 008 and the register
duplication of run 006 timed a netlist that was not the RTL.

Fix
---

ABC now gets the full LVT and SLVT libraries, and synthesis swaps every SLVT
inverter for its LVT twin of the same footprint after ABC (``chtype``), so
the SLVT share still stays low. The make rule of synthesis stops with
``FLOW FAIL`` when the log holds ABC's warning; on the log of run 008 it
finds 68 of them.

.. list-table::
   :header-rows: 1

   * - Check on the synthesized netlist
     - Run 008
     - After the fix
   * - ABC inverter warnings
     - 68
     - 0
   * - synthesized cells
     - 51,273
     - 57,081
   * - SLVT instances after synthesis
     - 19.9%
     - 19.3%
   * - four-state simulation
     - 5 passed, 14 failed
     - 19 passed, 0 failed
   * - gate simulation of the bench (8 runs, 4 starts each)
     - every run fails
     - every run passes

The output stage alone, synthesized with and without the inverter ban and
simulated with the kit's models, gave ``out_valid`` = 1 in reset with the ban
and the right sequence without it. The placement figures of the fixed
netlist are in run 011.
