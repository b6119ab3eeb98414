Repeatable routing: object order from duplication and stitching
===============================================================

Runs 019 and 020 built the block from the same flow files in two clean
checkouts, with 8 threads. Every stage through the repair after global
routing gave the same figures, and then detailed routing did not. Its first
pass left 12,304 markers in run 019 and 12,151 in run 020, and the extracted
setup slack ended at 39.3 ps against 44.3 ps.

Where the runs part
-------------------

The stage outputs of the two build folders were compared file by file. The
netlists and the databases from synthesis through placement
(``1_synth.v`` to ``4_place.odb``) are the same byte for byte, and so are the
routing guides that global routing wrote. The databases from duplication on
differ. A listing of every instance (name, cell, place, orientation) and
every net (name and pins) shows that they hold the same netlist and
placement at every stage through routing, and differ only in the IDs of a
few objects:

- duplication: the first two copies of ``u_engine0/delta[0][6]`` and their
  nets have each other's IDs;
- scan stitching: the same, and ``5_stitch.v`` declares one of those nets a
  line earlier;
- clock tree: 22 clock buffers took the IDs 57082 to 57103 in a different
  order, and their nets likewise.

The routing logs are the same through pin access, the guides and the first
round of track assignment. The first line that differs is the second round::

   run 019  [INFO DRT-0186] Done with 25837 vertical wires in 6 frboxes and 51881 horizontal wires in 4 frboxes.
   run 020  [INFO DRT-0186] Done with 25808 vertical wires in 6 frboxes and 51891 horizontal wires in 4 frboxes.

Cause
-----

Two stages sorted object handles with ``lsort -unique`` before deleting the
objects: duplication its repair buffers, stitching its tie cells and their
nets. A handle's text holds the object's memory address, which changes from
run to run, so the objects were deleted in a different order each time. The
database hands the freed IDs to the next objects created in the session or
in a later stage (the copies, the clock tree's cells), and the router's
result depends on that order as well as on the netlist and placement.

The stitching stage, run twice on the same duplication database, wrote two
different databases (``md5sum`` ``ef1dd5d0`` and ``f4f85bd3``).

Fix
---

Duplication now removes its buffers in name order (``remove_buffers`` in
``flow/duplicate.tcl``), and stitching removes its nets in ID order (the
loop that removes tie cells left without loads in ``flow/stitch.tcl``, one
changed line and a comment).

With the change, two runs of the stitching stage on the same input wrote the
same database (``c50509cf``), whose instances and nets match those of the
unchanged stage. Two runs of the duplication stage on run 020's placed
database also wrote the same database, and stitching and the clock tree,
run twice on it with 4 threads, wrote the same databases (``c97d9e2e`` and
``56095876``).

The router itself repeats on the same database. The routing stage was
started with 4 threads on copies of the clock-tree databases of runs 019
and 020, and stopped after the first pass and after track assignment. Each
gave its own run's track assignment, and the copy of run 019 gave the first
pass of run 019 exactly, with the same markers by type and layer, 292,030 um
of wire and 596,151 vias:

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Threads
     - Track assignment, second round (vertical, horizontal wires)
     - Markers after the first pass
   * - run 019, as built
     - 8
     - 25,837, 51,881
     - 12,304
   * - run 019, again
     - 4
     - 25,837, 51,881
     - 12,304
   * - run 020, as built
     - 8
     - 25,808, 51,891
     - 12,151
   * - run 020, again
     - 4
     - 25,808, 51,891
     - not run

Settings that could depend on time or load
------------------------------------------

Every stage script and the make rules were read for a setting that makes a
result depend on time, load or the machine. None was found:

- the thread count is pinned (8, or ``FLOW_THREADS`` from the make line; 2
  for stitching, the views and the SLVT check), never taken from the
  machine;
- the start positions of placement come from Tcl's ``rand()`` after
  ``srand(1)``;
- global routing stops after 50 congestion iterations and detailed routing
  after 40 passes, both counts rather than times, and no repair command has
  a time limit;
- no other stage draws a random number or reads the clock, except that the
  ECO stage dates a database that it copies, which touches no layout.

Not run
-------

No full detailed route ran, and the first pass of routing did not run on
the clock-tree databases built with the fix. Repeatability of the whole flow
with the fix, by two clean rebuilds to the final database, is not shown yet.
