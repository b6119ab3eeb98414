Placement on the current RTL
============================

The flow was run again from an empty build folder with
``make -f flow/flow.mk place`` in the checkout, on the RTL as it stood after
the syndrome unit had taken the core reset into its accumulators. The
scripts were those of runs 005 and 006.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - This run
   * - synthesized cells
     - 51,260
     - 51,273
   * - area after synthesis (um2, with macros)
     - 8,460
     - 8,469
   * - WNS at SS after global placement (ps)
     - 8.6
     - -32.7
   * - WNS at SS after placement (ps)
     - 7.8
     - -0.4
   * - TNS at SS after placement (ps)
     - 0
     - -0.4
   * - hold WNS at FF after placement (ps)
     - 4.2
     - 4.7
   * - hold buffers
     - 556
     - 580
   * - SLVT share
     - 16.7%
     - 17.0%
   * - design area after placement (um2)
     - 9,122
     - 9,054

The stage target (-45 ps) is met, and the duplication stage (run 006) then
brought the worst slack to 2.5 ps. Setup repair took the worst slack from
-33.6 to -0.4 ps, and the one failing endpoint is again on the core reset::

   Endpoints under 50 ps by unit
   start -> end                         endpoints    worst  depth
   top -> u_regs                               52     -0.4      8
   top -> u_syndrome                          120      0.9      8
   top -> u_output                             42     10.2      8
   top -> u_delay                               1     47.1      7
   top -> u_queue                               1     49.2      6

Every one of these paths starts at ``rst_n``, goes through three buffers of
its tree and four or five gates, and ends at a register: the AXI read data
and response (SLVERR while the core is in reset), the syndrome accumulators
(new in this RTL) and the output stage. The core reset is the block's
critical input. A core-domain register on ``rst_n``, copied for each unit
and placed by the duplication stage, would give every one of these paths a
whole cycle. That changes when the reset takes effect by one cycle, which
the interface specification would have to state.
