Scan enable timed for one core cycle
====================================

The flow's own constraints leave ``scan_en`` free, so that repair also sees
the shift paths and fixes their hold. They also timed the enable's setup
against one core cycle after its 445 ps port budget. Repair then drove its
6,200 scan flop and clock gate pins through a chain of buffers across the
block, and those paths alone held the worst slack after global placement::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_forney/out_data\[25\]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      24   34.7   93.3   48.1 1382.1 v scan_en (in)
      27   34.3   33.2   61.7 1443.8 v load_slew474/Y (BUFx24_ASAP7_75t_L)
      ... 12 more buffers ...
   Timing of 4_2_repair
     SS  setup wns   -720.8 tns -1443263.8  hold wns     -7.6

The enable is held at 0 by case analysis in functional sign-off and at 1 in
shift, so sign-off never times it against the core clock. The flow's
constraints now give it four core cycles (two AXI cycles) for setup, which
is about what the 5 ns shift clock leaves after its 40% port budget, and
keep its hold check on the launch edge.

A first version set the multicycle path without naming the capture clock.
Paths into the AXI domain then counted the multiplier in AXI cycles and moved
their hold check three AXI cycles late (hold WNS -2,360 ps at FF). Each clock
now has its own pair of multipliers.

.. list-table::
   :header-rows: 1

   * - After global placement
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - one core cycle
     - -722.8
     - -1,433,105
     - -17.9
   * - four cycles, no capture clock named
     - +8.6
     - 0
     - -2,360.4
   * - four core or two AXI cycles
     - +8.6
     - 0
     - -17.9
