Register duplication from placed timing
=======================================

The duplication stage (``make -f flow/flow.mk duplicate``) reads the placed
database and looks at every scan flop whose output reaches at least 24 loads,
counted through the buffers that repair inserted. It takes those whose worst
setup slack at SS is under 150 ps, about what legalization, the clock tree
and routing can cost on an ASAP7 block of this size. It groups
their bits by register, removes the repair buffers, halves each load set by
location until no part has more than 32 loads, keeps the part nearest the
flop on the flop, and gives every other part a copy of the flop two thirds
of the way from the flop to those loads. The flop and its copies take the
strongest scan flop of their Vt. The stage then repairs the design again,
legalizes and repairs setup and hold.

No register failed at placement (runs 005 and 008), so the margin decides.

Report
------

The report of the stage on the database of run 008, which is the current
RTL, with the fanout counted through repair buffers and the worst slack in
ps at SS::

   register                                      bits  fanout copies    before     after
   u_engine0/delta[0]                               1      87      3     134.1     181.2
   u_engine1/delta[0]                               1      84      3     115.4     195.7
   u_engine1/gamma                                  1      87      3     147.7     190.1

Block timing moved from -0.4 to 2.5 ps. Its worst paths start at ``rst_n``,
so that gain came from the second round of repair, not from the copies::

   Timing of 5_duplicate
     SS  setup wns      2.5 tns        0.0  hold wns     13.8
     FF  setup wns    122.5 tns        0.0  hold wns      5.1

The other bits of ``delta[0]`` and ``gamma`` had more than 150 ps, so they
were left alone. On the database of run 005 the stage picked two bits of
``u_engine0/gamma``, one of ``u_engine1/gamma`` and ``u_input/port_valid``
instead, and the sequencer's registers had more than 220 ps there.

Earlier versions
----------------

These versions ran on the database of run 005. The first kept the copies at
the flop's own drive, placed them
halfway to their loads and left the flop with an arbitrary part. Repair did
not touch the new nets, since no path failed, and two of the three groups
came out worse. Choosing the nearest part for the flop did not change that.
Driving each part from the strongest flop did.

.. list-table::
   :header-rows: 1

   * - Version
     - ``u_engine0/gamma``
     - ``u_engine1/gamma``
     - ``u_input/port_valid``
   * - before duplication
     - 136.3
     - 138.4
     - 120.8
   * - copies at own drive, halfway
     - 128.2
     - 186.4
     - 99.2
   * - nearest part kept, copies two thirds out
     - 129.6
     - 178.4
     - 99.2
   * - strongest flop for every part
     - 187.6
     - 226.3
     - 160.3
