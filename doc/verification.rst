Verification
============

The top-level testbench ``barcoo_rsd_tb`` holds one ``barcoo_rsd`` as
``dut``, drives both clocks, both resets, the input stream and the AXI4-Lite
port, and checks every output in every cycle against a reference of its own.
It is written from :doc:`spec` and :doc:`interface` alone. It uses no DPI,
writes no files, sets no parameters and does not look inside the design. A run
passes when its last line is ``BENCH PASS``.

The bench takes the engine count from the define ``BARCOO_NUM_ENGINES``, the
same one that builds the block, and every run works at both settings with
that setting's rules:

.. list-table::
   :header-rows: 1

   * - ``BARCOO_NUM_ENGINES``
     - Minimum start spacing
     - Latency
     - STATUS bits 9 to 8
   * - 2
     - 64 cycles
     - 224 cycles
     - 2
   * - 1
     - 128 cycles
     - 280 cycles
     - 1

A run fails at its start when the define is missing or is neither 1 nor 2.
Note that the design package gives the define its own default when no tool
sets it, and it is compiled ahead of the bench, so a build without the define
runs at that default instead of failing.

Running the bench
-----------------

The bench is three files, which must be compiled in this order (their
alphabetical order) after the design package and the RTL:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/barcoo_ref_pkg.sv``
     - field arithmetic, RS encoder, behavioural decoder and the encoder's
       prediction
   * - ``tb/barcoo_rsd_scoreboard_pkg.sv``
     - the edge-by-edge model of the block, the output checks and the
       stimulus queues
   * - ``tb/barcoo_rsd_tb.sv``
     - clocks, drivers and the nine runs

::

   verilator --binary --timing -j 4 -Wno-fatal --top-module barcoo_rsd_tb \
     -DBARCOO_NUM_ENGINES=2 rtl/barcoo_pkg.sv <other rtl/*.sv> \
     tb/models/*.sv tb/*.sv
   obj_dir/Vbarcoo_rsd_tb +test=workload +period_ns=0.889

Give the define the value that the block is built with (``make bench
NUM_ENGINES=1`` for one engine). Run the bench from the project's root,
because the ``vectors`` run reads ``tests/cases/``. ``+seed=N`` changes the
random stimulus (default 1). The nine runs together take about 4 s of
simulation on the RTL at either setting, and the build about a minute.

The bench's timescale is 1 ns with 1 ps precision. ``+period_ns`` sets the
core clock, whose high phase is the period halved and rounded down to a whole
picosecond (444 ps high and 445 ps low at 0.889 ns). ``axi_aclk`` toggles in
the same time step as every rising edge of ``clk``, so its rising edges fall
on every second core edge. Both resets are held low for the first eight core
cycles. ``scan_in`` stays at 0, and so does ``scan_en`` except in the
``scan_pulse`` run.

Runs
----

Every run sends its codewords at least the minimum spacing apart, unless it
means to start one early, and checks the latency and spacing of its setting.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Stimulus
     - Checked on top of the per-cycle checks
   * - ``+test=workload``
     - a STATUS read, then 300 codewords at the minimum spacing, 0 to 12
       errors each, reliabilities biased low on the errors, a counter read
       about every 600 cycles
     - the engine count in STATUS against the define, the gap between every
       two ``out_start`` (the minimum spacing), the counters at the end;
       prints ``FIGURE engines``, ``FIGURE cycles_per_codeword``
   * - ``+test=vectors``
     - the case sets ``single_sweep``, ``edges``, ``chase``, ``random`` and
       ``metric`` from ``tests/cases/`` at the minimum spacing, with CONTROL
       changed inside the slot before each change of mode
     - data and status of every codeword against its case file
   * - ``+test=spacing``
     - starts from the minimum spacing to 200 cycles apart in single-cycle
       steps, noise on the data lines between codewords; where a spacing
       puts a candidate's store write on the store read of one of the two
       codewords before, a codeword that only that candidate decodes
     - data, status and latency of every codeword
   * - ``+test=protocol``
     - start flags at offsets 1, 40 and 63 inside the slot, ``in_valid`` low
       for one and for several beats, stray beats after slots and between
       codewords, in all three modes; with one engine also whole codewords
       started at offsets 64 and 127 and a lone start beat at offset 127,
       each followed by the next start at the earliest cycle that accepts it
     - ``out_fail`` and pass-through data, PROTOCOL and DROPPED (a start in
       the guard and every beat after it counted), a clear of DROPPED, and
       the latency and status of every later codeword
   * - ``+test=core_reset``
     - ``rst_n`` alone from beat 37 of a codeword for 97 cycles, for one
       cycle at beat 20 of a codeword, for two cycles just after a slot, and
       while only outputs are in flight, with register traffic throughout;
       then eight short resets with a STATUS or CODEWORDS read and a CLEAR
       write at edges from one before to two after the first edge that
       samples ``rst_n`` low, and the same around the first edge that
       samples it high
     - outputs low from the first edge that samples ``rst_n`` low, no beat
       of a discarded codeword, counters cleared, SLVERR for core-domain
       registers and working CONTROL during the reset, a start accepted at
       the edge that ends the reset, also where the guard has not run out
   * - ``+test=axi_reset``
     - CONTROL set to bypass, then ``axi_aresetn`` alone for 40 AXI cycles
       in mid-traffic with a write address held and a read address offered
     - ready and valid low during the reset, CONTROL back to 0 for the next
       start, counters kept, a read and a write taken in the first AXI cycle
       after the reset
   * - ``+test=axi``
     - every register and some unmapped addresses, strobes, writes to
       read-only registers, AW before W, W before AW and both together,
       back-pressure on B and R, a read and a write of CONTROL at one edge,
       CLEAR swept against DROPPED and CODEWORDS increments
     - responses and read data, the counter after each clear
   * - ``+test=modes``
     - the same mix of error counts in normal, bypass and hard-decision
       modes, then a CONTROL write swept from three core edges before to
       three after a start
     - the mode each codeword is decoded in
   * - ``+test=scan_pulse``
     - ``scan_en`` high in every cycle from the middle of the high phase of
       ``clk`` to the middle of its low phase, with 32 codewords at the
       minimum spacing (6 to 11 errors each) and CONTROL writes and reads
       alongside
     - the same outputs as with ``scan_en`` low

Every run that outputs codewords prints ``FIGURE latency_cycles N``, with N
the latency that every codeword showed, failures and protocol errors
included. A run fails if any codeword's latency differs from the setting's
latency, so all runs of one setting print the same N when they pass.

Per-cycle checks
----------------

A model inside the bench follows the block edge by edge. On each rising edge
of ``clk`` it samples the inputs as the design does, frames them into slots,
drops a start that comes less than the minimum spacing after the previous
accepted one, counts stray beats, tracks the core reset and the counters, and
on each rising edge of ``axi_aclk`` it runs an AXI4-Lite slave with the
readies, responses and read data that :doc:`interface` gives. When a slot
closes, the bench decodes it and schedules its 64 output beats one latency
after the cycle of its start.

On each falling edge of ``clk`` the bench compares the outputs with that
schedule. ``out_*`` must be all zero in a cycle without a scheduled beat.
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are checked in every cycle, and ``axi_bresp``, ``axi_rresp``
and ``axi_rdata`` whenever their valid is high.

An AXI access is answered as in reset when its handshake edge samples
``rst_n`` low, which includes the first edge of a reset, and normally at the
edge that first samples ``rst_n`` high. Counter reads return the value
before the edge, which is 0 at the edge that ends a reset.

The latency is measured separately from what leaves the block. Each
``out_start`` is matched with the oldest codeword in flight, and every
codeword that enters must leave before the run ends unless a core reset
discards it.

References
----------

The expected data and status come from a behavioural decoder in
``tb/barcoo_ref_pkg.sv``, written step by step from the decoding arithmetic of
the specification: Horner syndromes by beat, the three least reliable
positions, the syndrome deltas, RiBM for each test vector, the root count,
degree and length test, the metric, the winner and the Forney values.

A second, independent reference checks both the decoder and the design. Each
random codeword is a message encoded by the bench's own systematic RS
encoder, and the bench knows exactly which symbols it changed. From that
alone it predicts the outcome. The original codeword wins when some test
vector leaves at most eight errors, the winner is the cheapest such vector,
and the corrections are the error positions together with its flipped
positions. Any other codeword differs from the received word in at least 17
minus the number of errors positions that are correct, so the sum of the
smallest reliabilities over that many correct positions bounds its metric
from below. The prediction is taken as certain only when the original's
metric is below that bound, or in hard-decision mode when at most eight
errors are present. For a certain prediction, both the bench's decoder and
the design's output must match it exactly. For the rest, a codeword that
leaves with ``out_fail`` low must be a valid codeword.

In the ``vectors`` run the case files from the reference model are a third
reference, and both the bench's decoder and the design's output must match
them exactly.

The end of each run prints how many codewords were checked against each
reference and how many times the references agreed.

Limits
------

``scan_out`` is not checked, because it has no meaning in functional mode.
The AXI data and response fields are not checked while their valid is low,
because the specification gives them no value there. The bench never sets
BYPASS and HARD_ONLY at once, and never sends ``in_start`` with ``in_valid``
low outside a slot, although the specification defines both cases.

The specification only says that ``scan_en`` is low in functional mode. The
``scan_pulse`` run assumes in addition that the block samples ``scan_en``
only at rising clock edges, as it does every other input. The clock gates
meet that rule, because each latches its enable while its clock is low and
masks its output then, and a scan flip-flop looks at ``scan_en`` only at a
rising edge of its clock. A pulse that crosses no rising edge therefore changes nothing in
the RTL or in a netlist. The run fails when a gate's clock is inverted, which
the functional runs can't show in a simulation without delays.

Four-state runs
---------------

``scripts/fourstate/fourstate.sh`` runs a short Icarus bench on the RTL or
on a netlist with every register and memory starting unknown, and fails
when a control output, or an SRAM's enable, write enable or address, is
unknown after reset. ``make fourstate`` runs it on the RTL and ``make
fourstate_netlist`` on the level's synthesized netlist, and ``make
signoff`` on the RTL and the final netlist.

In release 1.2 it passed on the RTL at both engine counts and on
``barcoo_rsd``'s netlists, and failed on ``barcoo_rsd_x2``'s synthesized and
final netlists (runs 034 and 035): ``out_winner``, ``out_corrections`` and
``out_data`` were unknown for the first two codewords, and six SRAM accesses
had an unknown write enable or address. Synthesis had built the load
multiplexer of bit 21 of a working coefficient in ``u_chien6`` so that, at a
pass start, it reduced to ``t & ~t`` for the unreset step value ``t``, which
the cell models give as unknown. The sign-off command's gate simulation and
equivalence check passed on the same netlists.

Release 1.3 resets the working coefficients of every Chien counter (the
specification, section Clocks, resets and modes, gives the argument and
what it leaves to this run). The check itself is unchanged. It now passes
on the RTL and on the synthesized and final netlists of both levels, 19
checks of 19 each (runs 036 to 038).

Changing the bench
------------------

Tests queue their work, and one driver process for the stream and one for
each AXI channel put it on the ports at falling edges of ``clk``. A timed
step or request fails the run if it can't be issued in its cycle. The stream
queue puts idle cycles ahead of each codeword to keep it the minimum spacing
after the previous one, and a core reset in the queue ends that wait as it
ends the guard. A test that pins a start to a cycle must keep the spacing
itself, and one that means to start inside the guard uses ``send_early``. Keep the
model's work in class methods and compare arrays in loops. Verilator inlines
module tasks and functions at every call, unrolls their loops and turns an
array comparison into one nested expression, so the bench would otherwise
take minutes to compile.

Unit benches
------------

``make unit`` runs the unit benches, each written from the specification
and self-checking, at the engine count of design.json (set ``NUM_ENGINES`` to
run the other one).

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``tests/unit/front``: syndrome, tracker, updater, engine, and the
       four together
     - the tracker's entries in every cycle from the cycle after the last
       beat's merge, and ``done`` in its one cycle; every engine load of the
       updater (``load``, ``load_vector`` and the syndromes of each test
       vector), with noise on the entries outside the window in which they
       are held and core resets in mid-step; golden vectors from
       ``golden.py``
   * - ``tests/unit/back``: Chien, winner, Forney, register block, sequencer
     - root counts and metrics in the publication cycle, and that none of
       the five published results moves at any other cycle, with spare
       shadow loads of unrelated locators while a pass runs and core resets
       in mid-pass, at the last beat, one cycle after it, at the pass start
       and between a load and its pass start (a cut pass publishes nothing,
       and the working coefficients read zero after every reset edge); the winner,
       corrected symbols, the AXI
       register map with DROPPED against clears and reads one edge either
       side of a stray beat and against a CLEAR met by a core reset of one
       or two edges, and every step strobe of the sequencer at its
       Timeline offset with its tag and at no other cycle
   * - ``tests/unit/top``
     - a short smoke test of the whole block

``tests/unit/front/run.sh --corrupt`` and ``tests/unit/back/run_tests.sh
--corrupt`` flip one expected value in each bench, and every bench must then
fail. The back runner goes on past a bench that stops on an assertion, names
it and fails at the end.

Surviving mutants
-----------------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic from the RTL of the setting that the level's design file
gives, so each setting has a draw of its own. The rows below are the
top-level bench's outcomes. ``barcoo_rsd_x2`` has the two-engine draw.

.. list-table::
   :header-rows: 1

   * - Setting
     - All modules
     - Control logic
     - Coverage, lines and branches
   * - two engines, release 1.0 draw
     - 28 of 30
     - 18 of 20
     - 100%, 100%
   * - two engines, ``barcoo_rsd_x2`` (release 1.2)
     - 29 of 30
     - 18 of 20
     - 100%, 100%
   * - two engines, ``barcoo_rsd_x2`` (releases 1.3 and 1.4)
     - 30 of 30
     - 18 of 20
     - 100%, 100%
   * - one engine, release 1.0
     - 27 of 30
     - 17 of 20
     - 100%, 100%
   * - one engine, release 1.1
     - 29 of 30
     - 17 of 20
     - 100%, 100%
   * - one engine, ``barcoo_rsd`` (releases 1.3 and 1.4)
     - 29 of 30
     - 17 of 20
     - 100%, 100%

One mutant of the one-engine draw called for a new test. A candidate-store
write that meets the Forney read and is dropped, instead of held for a
cycle, shows only when the codeword needs that candidate, so the ``spacing``
run makes such a codeword wherever the spacing brings a write onto a read.
A clock gate with its clock inverted is caught only by ``scan_pulse``, at
both settings.

Release 1.4's draws (run 038) come from the RTL of 769e41b and leave the
same survivors as release 1.3's, from 4812142 (run 037). At one engine
the survivors are the sequencer's third timer bit 7 (all modules), and in
control logic ``u_chien3``'s ``last_beat`` stuck at 1 where it sets
``count_last``, ``u_chien7``'s ``count_last`` stuck at 1 and ``u_chien3``'s
``last_beat`` inverted for the pass degree. At two engines they are the
last two. Each has its row below, with its outcome in the top-level bench
and in the unit benches.

The mutants that are left change no value at the ports, whatever the
stimulus, so no run can catch them. A check on internal signals can't take
their place. The sign-off's design check fails a bench that reaches inside the
design, a ``bind`` included, and the mutant check simulates a flattened netlist
in which the RTL's hierarchy no longer exists.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Setting
     - Outcome
   * - ``u_delay.u_hard``: reset of ``read_pending`` stuck off
     - both
     - Survives. When a core reset meets a read stream, the wrapper still
       captures the word read at the first edge of the reset. Every later
       stream fills the wrapper's register with its own first word before
       its first beat takes it, so no beat uses that word.
   * - ``u_updater``: ``step_due`` inverted for ``load_vector``
     - both
     - Survives. The vector index then takes the next step's value in every
       cycle but the last of a step, and holds it there. The engines read the
       index only in the load cycle that follows, when it equals the right
       value.
   * - ``u_sequencer``: bit 7 of the third timer stuck at 0 in the updater's
       offset compare
     - one engine
     - Caught by the sequencer unit bench, which fails on the updater start
       at offset 193 (``FAIL stray updater_start``). In the top-level bench
       it survives. The updater starts a second time at offset 193 of each
       codeword on that timer. At the minimum spacing that is the next
       codeword's own updater start. At a larger spacing it reruns the same
       codeword from the same syndromes and deltas, so the store is written
       with the results it already holds, and the Chien shadow registers are
       loaded again by the next codeword's own results before its pass.
   * - ``u_store``: ``grant`` inverted in the update of ``pending``
     - one engine
     - Caught by ``spacing``. A write that meets the read is lost, and the
       codeword that needs that candidate leaves with wrong data.
   * - ``u_queue``: clock of entry 0's clock gate inverted
     - both
     - Caught by ``scan_pulse``. With ``scan_en`` low the entry loads the
       same data half a cycle early, when no unit reads it. A ``scan_en``
       pulse across a falling edge of ``clk`` opens the inverted gate and
       overwrites the entry of a codeword in flight.
   * - ``u_chien7``: ``count_last`` stuck at 1
     - both
     - Caught by the Chien unit bench, which fails in cycle 4 because the
       root count, changed count and metric move before the first
       publication (``FAIL hold cycle 4``), and at the first publication
       after it. In the top-level bench it survives. The published root
       count then follows the running total in every cycle. Winner select
       reads it only in its start cycle, when it still holds the final
       count, and it changes only after the next pass has begun.
   * - ``u_chien3``: ``last_beat`` stuck at 1 where it sets ``count_last``
     - one engine
     - Caught by the Chien unit bench in cycle 5, in the same way. In the
       top-level bench it survives. ``count_last`` is then high in every
       cycle, so the root count, changed count, metric, degree and length
       are all published in every cycle. Winner select reads them only in
       its start cycle, when they still hold the final values.
   * - ``u_chien3``: ``last_beat`` inverted for the pass degree
     - both
     - Survives, and no stimulus at the unit's ports can show it. The
       degree and length copies then load at the edge before the last beat
       instead of the edge after it. ``last_beat`` means that the beat index
       is 63, so neither ``pass_start`` nor reset was high in the cycle
       before (either would have set the index to 0), and the pass degree
       and length hold the same value in both cycles. The published degree
       and length load one cycle later still, from the same copies. The
       Chien unit bench, with its spare shadow loads during a pass, passes
       on this mutant, and a SymbiYosys proof on scratch copies of the
       mutant and the RTL (the gated shadow clock replaced by an enable
       flop in both, every input free after reset) found the published
       degree and length equal in every cycle. The same proof fails on the
       stuck ``last_beat`` mutant. The proof is not one of the project's
       checks.

The Chien unit bench already failed on the first two mutants with its
value check in every cycle from the publication to the next one. Its hold
check now names the cycle and the fields that moved.
