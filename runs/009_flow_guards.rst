Flow guards and the SRAM supply
===============================

The flow stops with a non-zero exit on an unconstrained endpoint
(``check_setup``), on a constraint that matches nothing, on a macro that is
unplaced, outside the core, off the grid or overlapping another, and on a
supply pin that reaches no grid. Two of these guards have fired.

SRAM supply
-----------

With M8 straps at a 21.6 um pitch, the power grid stage stopped on the third
candidate store SRAM once a new synthesis had moved the store's stack::

   [WARNING PSM-0038] Unconnected shape on net VDD at (94.865um, 33.024um) - (94.985um, 43.104um), layer: M5.
   [WARNING PSM-0039] Unconnected instance u_store/u_sram2/u_macro/VDD at location (92.453um, 38.064um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FLOW FAIL: power grid VDD: PSM-0069

The SRAMs' M4 supply pins join M5 straps over each macro, and those straps
join the mesh where they cross an M8 strap. An 11.2 um tall SRAM with its
halo could fall between two M8 straps of the same net. The M8 pitch is now
10.8 um, so that every SRAM's straps cross a VDD and a VSS strap wherever the
SRAM stands. M8 carries no signals, so the denser straps cost no routing.

Constraint that matches nothing
-------------------------------

A copy of the flow whose constraints had one extra line,
``set_false_path -to [get_pins u_engine0/no_such_register/D]``, stopped as
soon as it read them::

   [WARNING STA-0363] pin 'u_engine0/no_such_register/D' not found.
   [WARNING STA-0473] no valid objects specified for -to.
   FLOW FAIL: flow/barcoo_rsd/barcoo_rsd.sdc: [WARNING STA-0363] pin 'u_engine0/no_such_register/D' not found.

The unconstrained-endpoint and macro guards have not fired on a real run;
``check_setup`` has been clean on every placement.
