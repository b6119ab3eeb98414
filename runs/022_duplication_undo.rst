Register duplication undoes copies that do not help
===================================================

The duplication stage copies each wide-fanout flop whose worst setup slack
at placement is under 150 ps, repairs the block again and reports each
register's worst slack before and after. Until now it kept every copy. In
run 020 it kept the copy of ``u_input/port_valid`` although the register's
worst slack went from 147.4 to 147.0 ps, so the block carried one more flop
on the clock tree and the scan chains for nothing.

Change
------

After the repair with the copies, the stage now compares each group's
worst slack with its slack at placement. When the copies gain less than
``duplicate_gain`` (5 ps), the group is undone: the copies and their nets
are removed, each flop gets its own drive back, the repair buffers that
placement had put on its output are built again with their names, cells and
places, and every load returns to the net that it had at placement. Loads
take their net by instance rather than by pin, since repair may swap the
pins of a load, and every net of such a tree carries the flop's value. The
block is then legalized and checked.

The threshold is 5 ps because a smaller gain on placement estimates is lost
at sign-off. Extracted wires moved a path by up to 2.4 ps against its
estimate in the first layouts, and two routings of one placement that
differed only in object order ended 5.0 ps apart (runs 019 and 020).

No repair runs after an undo. The restored trees are those that placement
repaired, and the resizer keeps a list of drivers from its last run that the
undo leaves stale. A first version that repaired again stopped in
``repair_design`` on the one-engine netlist::

   Undid 1 copies of u_input/beat_index: 132.4 to 92.0 ps, under the 5.0 ps required
   Signal 11 received
    2# odb::dbITerm::getInst() const in /usr/local/bin/openroad.bin
    5# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

The stage also removes buffers in name order now. It sorted their handles,
whose text is a memory address, so the IDs of the copies changed from run
to run (see the record on repeatable routing).

Results
-------

The stage ran on a copy of run 020's placed database with 4 threads. The
old stage gave run 020's report and database byte for byte::

   register                                      bits  fanout copies    before     after
   u_engine0/delta[0]                               2     110      6     122.5     135.6
   u_input/port_valid                               1      60      1     147.4     147.0

The new stage gives::

   register                                      bits  fanout copies    before     after     final  result
   u_engine0/delta[0]                               2     110      6     122.5     135.6     135.6  kept
   u_input/port_valid                               1      60      1     147.4     147.0     147.1  undone

``after`` is the slack with the copies, after repair, and ``final`` the
slack in the written database. Two runs of the new stage wrote the same
database byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old stage
     - New stage
   * - copies in the database
     - 7
     - 6
   * - standard cells, taps left out
     - 57,495
     - 57,495
   * - design area (um2)
     - 9,364
     - 9,363
   * - SS setup WNS (ps)
     - 47.0
     - 47.0
   * - FF hold WNS (ps)
     - 5.2
     - 5.2

The cell count stays the same, because the copy and the slew buffer that
repair put on the flop's net go, and the two buffers that placement had
given ``port_valid`` come back.

Undo checks
-----------

A run with the threshold at 50 ps undid both groups, six copies of two
``delta[0]`` bits and the copy of ``port_valid``. The buffer trees of the
three flops were listed from the placed and the written databases (1,043
lines: every buffer with its cell, place and orientation, every load with
its pin). They match except for orientation, which every legalization in
the stage resets, and one buffer that legalization moved 0.81 um. The final
slack of each undone group equals that of the placed database after a
legalization alone:

.. list-table::
   :header-rows: 1

   * - Register
     - Placed
     - Placed, legalized only
     - Undone, written
   * - ``u_engine0/delta[0]``
     - 122.5
     - 126.8
     - 126.8
   * - ``u_input/port_valid``
     - 147.4
     - 147.1
     - 147.1
   * - ``u_input/beat_index`` (one engine)
     - 132.4
     - 128.4
     - 127.9

The legalization accounts for these changes: placement mirrors 16,640 cells
(``optimize_mirroring``), the stage's ``detailed_placement`` puts every one
of them back in its row's orientation, and no later stage mirrors them
again. The ``before`` figure is read ahead of that, so 4.3 ps of
the 13.1 ps that ``delta[0]`` gains comes from the legalization alone.

One engine
----------

The stage finds its registers by fanout and slack and names no unit. On the
placed database of a one-engine build (48,854 cells) it gave::

   register                                      bits  fanout copies    before     after     final  result
   u_input/beat_index                               1      52      1     132.4      92.0     127.9  undone
   u_input/port_valid                               1      52      1     129.0     138.8     138.8  kept

Setup WNS at SS was 39.0 ps against 39.1 ps at placement, and hold at FF
5.0 ps.

Not run
-------

The stages after duplication (stitching, clock tree, routing, sign-off) did
not run on the new database, with two engines or one.
