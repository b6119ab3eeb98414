Barcoo-RSD specification
========================

Barcoo-RSD is a soft-decision Reed-Solomon decoder for the G.709 RS(255,239)
code. It is a low-complexity Chase decoder with eight test vectors, built as
one flat ASAP7 hard macro, ``barcoo_rsd``, with five SRAM macros, and it runs
at 1.125 GHz (889 ps) at the SS corner. It sits between the line DSP's
symbol demapper on the west and the deframer on the east. The block is built
with one or two key-equation engines (see Engine count). With two engines an
instance accepts one codeword every 64 cycles (35.9 Gb/s of code symbols) and
returns it a constant 224 cycles after its first symbol, and the chip places
four instances. With one engine it accepts one codeword every 128 cycles
(17.9 Gb/s) and returns it a constant 280 cycles after its first symbol, and
the chip places eight.

The decoding steps follow "Design Architecture and Implementation of a High
Throughput Low Latency Reed-Solomon Decoder" (Vamshikrishna, Satyannarayana
and Srinivasa), sections III to V. The RiBM key-equation engine follows
Sarwate and Shanbhag, "High-speed architectures for Reed-Solomon decoders"
(IEEE Trans. VLSI Systems, 2001). The ports, registers, resets and collision
rules are in :doc:`interface`, and the review of this plan is in
:doc:`design_review`.

Decoding arithmetic
-------------------

Field and code
~~~~~~~~~~~~~~

Symbols are elements of GF(2^8) built with the polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha = 0x02. The generator
polynomial has the roots alpha^0 to alpha^15, so the code corrects t = 8
symbol errors.

A codeword carries 255 symbols. Position p counts from the first symbol
received (p = 0) to the last (p = 254), and the symbol at position p is the
coefficient of x^(254-p). An error at position p therefore has the locator
X = alpha^(254-p), and X^-1 = alpha^(p+1).

Input symbols
~~~~~~~~~~~~~

Each symbol arrives with an 8-bit hard decision r_p, a 4-bit reliability
rel_p (0 is the least reliable) and the 3-bit index w_p of its weakest bit.
The second-best decision of a symbol is the hard decision with bit w_p
inverted, so its flip pattern is e_p = 2^w_p. Because alpha = 0x02, the flip
pattern is also alpha^w_p, which the updater uses to form its syndrome deltas
from exponents alone.

Syndromes
~~~~~~~~~

The sixteen syndromes of the hard decisions are

   S_j = sum over p of r_p * alpha^(j(254-p)),   j = 0 .. 15.

The syndrome unit evaluates them by Horner's rule, four symbols a cycle. A
full beat updates each accumulator as
A_j <- A_j alpha^(4j) + r_0 alpha^(3j) + r_1 alpha^(2j) + r_2 alpha^j + r_3,
with lane 0 the earliest symbol. The last beat holds three symbols and uses
A_j <- A_j alpha^(3j) + r_0 alpha^(2j) + r_1 alpha^j + r_2.

Least reliable symbols
~~~~~~~~~~~~~~~~~~~~~~

The tracker finds the three least reliable positions of the codeword. It
orders positions by reliability and, where reliabilities are equal, by
position, the lower position first. Entry 0 is the least reliable, entry 1 the
next and entry 2 the third. The padding lane of the last beat takes no part.

Beat 63 reaches the tracker in cycle 64, and the entries are taken at the
edge that ends cycle 65, which merges that beat into the list. They are valid
from cycle 66 until the next codeword's last beat is merged.
The tracker keeps no syndrome terms. It carries the positions and patterns
only, to the updater and to the four-codeword queue.

Test vectors
~~~~~~~~~~~~

Test vector v (0 to 7) flips entry k wherever bit k of v is set. Its set of
flipped positions is F_v, and its syndromes are

   S^v_j = S_j + sum over set bits k of v of D_k,j.

Entry k with position q_k and pattern e_k changes the syndromes by the delta

   D_k,j = e_k * alpha^(j(254-q_k)) = alpha^(w_k + j(254-q_k)),   j = 0 .. 15.

The syndrome updater visits the vectors in the Gray order 0, 1, 3, 2, 6, 7,
5, 4, so that each step adds exactly one delta. With two engines, step s of
that order goes to engine s mod 2. With one engine, every step goes to that
engine, one step every 16 cycles.

The updater forms each delta term by term while the engine works on the
previous step, and adds the terms into the syndrome register that the
engines load from. Step s is loaded in cycle L_s = 66 + N s, where N is the
step length (8 cycles with two engines, 16 with one). In each of the N
cycles L_s to L_s + N - 1 the updater forms 16 / N terms of the delta that
step s + 1 needs (two with two engines, one with one), adds them to the
lowest syndromes of the register and turns the register by as many
syndromes. After N cycles the register has turned once and holds the
syndromes of step s + 1 in order, at the edge that raises the load of step
s + 1. The register is taken by the engine at the end of cycle L_s, so it
may change from that edge on.

A term's exponent is w_k + j(254 - q_k), taken modulo 255 by an 8-bit
addition with an end-around carry, in which 255 stands for 0. The updater
keeps the offset j(254 - q_k) of the cycle's first term in an 8-bit register
that starts at 0 in cycle L_s and adds 16 / N times 254 - q_k each cycle
(254 - q_k is the position's complement less one, and twice it modulo 255 is
that value rotated left by one bit). A table of alpha^e for e = 0 to 255
turns each exponent into the term. The entry is chosen by the step: entry 0
for steps 1, 3, 5 and 7, entry 1 for steps 2 and 6, and entry 2 for step 4.

Key equation (RiBM)
~~~~~~~~~~~~~~~~~~~

Each engine runs the reformulated inversionless Berlekamp-Massey algorithm
with 3t + 1 = 25 processing elements, one iteration a cycle and sixteen
iterations a test vector. With syndromes s_i = S^v_i:

* Start with delta_i = theta_i = s_i for i = 0 to 15, delta_i = theta_i = 0
  for i = 16 to 23, delta_24 = theta_24 = 1, k = 0 and gamma = 1.
* In each of the iterations r = 0 to 15, every element i = 0 to 24 computes
  delta_i <- gamma * delta_(i+1) + delta_0 * theta_i, with delta_25 = 0.
  If delta_0 is not zero and k >= 0, then theta_i <- delta_(i+1),
  gamma <- delta_0 and k <- -k - 1. Otherwise theta and gamma hold and
  k <- k + 1. The right-hand sides use the values from before the iteration.
* After sixteen iterations the locator is Lambda_n = delta_(8+n) for n = 0 to
  8, the evaluator is Omega_n = delta_n for n = 0 to 7, and the register
  length is L = (16 - k) / 2.

Success
~~~~~~~

The roots of a candidate are the positions p for which
Lambda(alpha^(p+1)) = 0, over p = 0 to 254. Its degree is the index of its
highest non-zero locator coefficient (0 for a constant or zero locator). A
candidate succeeds when its root count, its degree and its length L are
equal, which implies L <= 8.

The length term matters. An input of 255 symbols of 0xFF has S_0 = 0xFF and
S_1 to S_15 = 0. RiBM then ends with a constant locator, degree 0 and no
roots, but L = 1, so the candidate fails as it must.

Metric and winner
~~~~~~~~~~~~~~~~~

The changed positions of candidate v are C_v = F_v united with its roots R_v,
each position counted once. Its metric is the sum of rel_p over C_v. The
winner is the successful candidate with the smallest metric, and where metrics
are equal, the one with the lower vector index v. In hard-decision mode only
v = 0 can win. If no candidate succeeds, the codeword fails.

Error values (Forney)
~~~~~~~~~~~~~~~~~~~~~

With first root alpha^0, the error value at a root p of the winner is

   Y_p = X^-16 * Omega(X^-1) / Lambda_odd(X^-1),   X^-1 = alpha^(p+1),

where Lambda_odd(x) is the sum of the odd-indexed terms of Lambda(x). This
is the usual X^(1-b) Omega(X^-1) / Lambda'(X^-1) with b = 0, applied to
RiBM's evaluator, which carries an extra factor of X^(2t). The Forney unit
folds X^-16 into its stepping constants: it evaluates the terms
Omega_n alpha^((n+16)(p+1)) directly. The textbook form without these factors
gives wrong values at every position but a few.

Output word
~~~~~~~~~~~

For a winner w, the output symbol at position p is

   c_p = r_p + (e_p if p is in F_w) + (Y_p if p is in R_w).

The status of the codeword is ``out_fail`` = 0, ``out_winner`` = w and
``out_corrections`` = the number of positions in C_w (at most 11). When the
codeword fails, the output is the hard decisions, with ``out_fail`` = 1 and
zero in the other two fields. The padding lane is output as zero.

Modes
~~~~~

The CONTROL register of :doc:`interface` selects the mode of each codeword:

* normal: as above.
* hard-decision: only test vector 0 takes part, which is a plain
  bounded-distance decoder.
* bypass: the output is the hard decisions, with all status fields zero.

When BYPASS and HARD_ONLY are both set, the codeword is bypassed. Every
mode has the same latency. A protocol error (see Framing) sets ``out_fail``
in every mode, and the codeword counts as both FAILED and PROTOCOL.

Framing
-------

A codeword is 64 beats on 64 consecutive cycles, starting with a beat whose
``in_start`` is high. Beat b carries positions 4b to 4b + 3 in lanes 0 to 3.
Lane 3 of beat 63 is padding. The input stage forces its symbol and
reliability to zero, and it takes no part in the syndromes, the tracker, the
root counts, the metrics or Forney, because as position 255 it would be the
same field point as position 0.

A start is a beat sampled with both ``in_valid`` and ``in_start`` high. A
codeword's slot is its start cycle and the 63 cycles after it, and every
beat inside the slot belongs to that codeword. A beat inside the slot with
``in_valid`` low is taken as a zero beat (symbols and reliabilities 0, weak
index 0), and a start flag inside the slot is ignored. Either marks the
codeword as a protocol error, so it is output with ``out_fail`` set and its
hard decisions, as received, passed through.

A start is accepted when it comes at least the minimum spacing after the
previous accepted start: 64 cycles with two engines and 128 with one. With two
engines that is any cycle after the slot. With one engine the 64 cycles that
follow a slot are a guard, and a start sampled in the guard is dropped. It
belongs to no codeword, so it counts as a dropped beat, and so do the beats
that follow it up to the next accepted start. The codeword whose slot came
before the guard is not affected. A beat with ``in_valid`` high outside every
slot, and with no start, belongs to no codeword: it is dropped and counted.
So are the beats that follow an ignored start beyond the end of the slot,
and the beats of a codeword that a core reset discarded. ``in_valid`` can be
low between codewords for any number of cycles. ``in_start`` with
``in_valid`` low outside a slot is ignored and not counted. A core reset ends
a slot and a guard, so the first start after it is accepted.

The output carries the same framing, with ``out_start`` on the first beat and
``out_valid`` high on all 64 beats. The status fields are valid with
``out_start`` and held for the codeword. All output ports are zero while
``out_valid`` is low.

Latency and throughput
----------------------

The latency is one constant for every codeword, whatever its errors, mode
or status: ``out_start`` is high exactly that many cycles after the cycle in
which the codeword's ``in_start`` was sampled. The sustained rate is one
start every minimum spacing. With two engines the input stream then has no
idle cycle. With one engine it is idle for 64 of every 128 cycles, and a
source that starts a codeword every 64 cycles loses every second one to the
guard (see Framing).

.. list-table::
   :header-rows: 1

   * - Engines
     - Minimum spacing
     - Throughput
     - Latency
     - Limit
   * - 2
     - 64 cycles
     - 255 x 8 bits x 1.125 GHz / 64 = 35.9 Gb/s
     - 224 cycles
     - 240 cycles
   * - 1
     - 128 cycles
     - 17.9 Gb/s
     - 280 cycles
     - 304 cycles

With one engine the last of the eight steps loads at 66 + 7 x 16 = 178
instead of 66 + 7 x 8 = 122, so its result is valid at 195 instead of 139.
Every step from the Chien pass on moves by those 56 cycles. Nothing in the
latency depends on the data, the mode or the spacing, so 280 is also the
worst case, 24 cycles under the limit.

Engine count
------------

The number of key-equation engines, ``NUM_ENGINES``, is fixed when the block
is built, by the define ``BARCOO_NUM_ENGINES`` (1 or 2), which design.json
and the flow pass to every tool that reads the RTL. It is the block's sizing
parameter, because an engine is about 8,400 cells. Both settings are built
from the same source and pass the same testbench. STATUS bits 9 to 8 (see
:doc:`interface`) give the count that the block was built with.

The block is built with one engine. The requirements estimate about 47,000
placed cells, and with the same flow and settings one engine placed 51,097
cells and two placed 59,814 (run 021), so one engine came nearer. Release
1.1 forms the syndrome deltas in the updater instead of the tracker (see RTL
freeze), which took about 8,000 cells from both settings. On the final
database one engine now places 43,613 cells and two engines 53,095, taps
apart (run 033), 3,387 under and 6,095 over the estimate, so one engine
stays nearer. The planned size of the block is therefore about 45,500
placed cells, of which about 2,000 are tap cells. The two-engine setting
is the faster variant, and it is built and signed off as a second hard
macro, ``barcoo_rsd_x2`` (see Full-rate derivative).

Units and pipeline
------------------

Every unit runs at fixed offsets from its codeword's start and handles one
codeword at a time. Most units hold a codeword for at most 64 cycles. The
updater and the tracker's entry registers hold it from offset 65 (66 for the
entries) to the last engine load, at 122 with two engines and 178 with one,
and the engines work on it from 66 to the edge that ends cycle 138 (two
engines) or 194 (one engine). Starts are at least the
minimum spacing apart, so no unit is ever asked to take two codewords at
once, and the latency can't depend on the data.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - input stage
     - ``u_input``
     - framing, protocol checks, padding, two beats per delay-buffer word
   * - syndromes
     - ``u_syndrome``
     - S_0 to S_15, four symbols a cycle
   * - weak-symbol tracker
     - ``u_tracker``
     - three least reliable positions and their patterns; a four-codeword
       queue carries the positions, the patterns and
       the codeword's flags to the Chien counters, the winner select, Forney
       and the output stage
   * - syndrome updater
     - ``u_updater``
     - Gray-order steps, each delta formed and added term by term during
       the previous step
   * - key-equation engines
     - ``u_engine0``, and ``u_engine1`` with two engines
     - RiBM, 25 elements; with two engines, engine 0 takes steps 0, 2, 4, 6
       and engine 1 steps 1, 3, 5, 7, eight cycles later; with one engine,
       ``u_engine0`` takes all eight steps
   * - candidate store
     - ``u_store``
     - three 32x46 SRAMs as one 32 x 138 store: each candidate's locator
       and evaluator, four codewords deep
   * - Chien root counters
     - ``u_chien0`` to ``u_chien7``
     - root count and metric of each candidate over positions 0 to 254
   * - winner select
     - ``u_winner``
     - success test and smallest metric
   * - Forney
     - ``u_forney``
     - error values of the winner and the corrected symbols
   * - delay buffers
     - ``u_delay``
     - 256x64 hard decisions and 256x32 reliabilities, eight codewords deep
   * - output stage
     - ``u_output``
     - framing and status
   * - register block
     - ``u_regs``
     - AXI4-Lite slave, control and counters
   * - sequencer
     - ``u_sequencer``
     - per-codeword offsets and SRAM arbitration

Timeline
~~~~~~~~

Offsets count in cycles from the cycle in which ``in_start`` is sampled. The
input stage registers the ports, so beat b of the codeword reaches the units
in cycle 1 + b. The sequencer runs a timer for each codeword in flight and
starts every step below at its offset, so a codeword's steps never depend on
its data or on its neighbours. The steps up to the first engine load are
the same at both settings. The engine steps follow the formulas in the
table, and every step from the Chien pass on is 56 cycles later with one
engine.

.. list-table::
   :header-rows: 1

   * - Step
     - Two engines
     - One engine
   * - ``in_start`` sampled, together with the CONTROL mode
     - 0
     - 0
   * - beats reach the syndrome unit and the tracker
     - 1 to 64
     - 1 to 64
   * - two beats a word written to both delay buffers, in write slots
     - 3 to 66
     - 3 to 66
   * - syndromes registered, updater starts
     - 65
     - 65
   * - engine 0 loads test vector 0
     - 66
     - 66
   * - the codeword's flags (mode from offset 0, protocol error from the
       64 beats) written to the tracker queue
     - 64
     - 64
   * - tracker entries valid (taken at the edge that ends cycle 65)
     - 66
     - 66
   * - entries written to the queue
     - 67
     - 67
   * - updater adds the delta of step s + 1, one cycle a term pair
       (two engines) or a term (one engine)
     - 66 + 8s to 73 + 8s
     - 66 + 16s to 81 + 16s
   * - engine loads for steps 1 to 7
     - 66 + 8s (engine s mod 2)
     - 66 + 16s
   * - step s finishes, loads its Chien counter's shadow registers and is
       written to the store
     - 83 + 8s, 83 to 139
     - 83 + 16s, 83 to 195
   * - reliability read stream starts
     - 136
     - 192
   * - the eight Chien passes start in lockstep
     - 140
     - 196
   * - beats of the Chien pass
     - 141 to 204
     - 197 to 260
   * - root counts and metrics final, winner select starts
     - 206
     - 262
   * - winner decided
     - 209
     - 265
   * - hard-decision read stream starts
     - 214
     - 270
   * - the winner's polynomials are read from the store
     - 216
     - 272
   * - Forney loads the winner
     - 218
     - 274
   * - beats into Forney
     - 219 to 282
     - 275 to 338
   * - corrected beats out of Forney
     - 223 to 286
     - 279 to 342
   * - ``out_start`` and the first output beat
     - 224
     - 280

An engine takes a load in cycle 66 + 8s (two engines) or 66 + 16s (one
engine): at the end of that cycle its 25 elements start from the step's
syndromes. The next 15 edges run iterations 1 to 15. At the 16th edge the
result register takes the outcome of the sixteenth iteration straight from
the elements' inputs, and at the same edge the elements take the next load.
The result register is separate from the elements, so it is valid from
cycle 83 + 16s (one engine) and holds until the engine's next result,
16 cycles later.

The first delta has the tightest deadline. The tracker's entries are valid
from cycle 66, the cycle of the first engine load, and the updater adds
entry 0's terms at the edges that end cycles 66 to 73 (two engines) or 66 to
81 (one engine). The load of step 1 is in cycle 74 or 82, so the register
holds the syndromes of test vector 1 by then. Every later delta has the same
N cycles and entries that are already registered. The next codeword's
entries are taken at the earliest at the edge that ends cycle 65 + 64 = 129
(two engines) or 65 + 128 = 193 (one engine), after the last load at 122 or
178, so the entries never change while a delta of their codeword is formed. After the
load of step 7 the register holds still until the next codeword's syndromes
are loaded at that codeword's offset 65.

The winner is decided seven cycles before the store read. These cycles are
padding that holds the latency constant, and they are the margin for
pipeline stages that timing closure may add to the Chien counters, the
winner select or Forney.

Memory and unit schedules
~~~~~~~~~~~~~~~~~~~~~~~~~

The two delay buffers alternate between write slots and read slots, one
cycle each, whatever the codeword spacing. The input stage presents a word
for two cycles, so a word is written in the first write slot, at most one
cycle late. A read stream issues its 32 reads in read slots. Word w is read in
cycle S + 1 + 2w or S + 2 + 2w after the stream starts in cycle S, and both
cases leave it in the wrapper's output register in cycle S + 4 + 2w, where
the beats are taken. Each buffer has one read stream a codeword, 64 cycles
long, and the streams of two codewords are at least the minimum spacing
apart, which is never less than 64 cycles. So a read stream never meets
another on the same buffer, and every read slot that a stream needs is free.

The candidate store takes eight writes and one read per codeword. The read
always wins, and a write that meets it waits one cycle. An engine holds its
result until its next result, 16 cycles later, so the write still finds its
data. Reads are at least the minimum spacing apart and writes at least 8
cycles apart (16 with one engine), so no write waits twice. The store holds
four codewords, addressed by the low two bits of the codeword tag and the test
vector, and the delay buffers hold eight, addressed by the three-bit tag and
the word.

No memory slot is reused while its codeword still needs it. The table gives,
for each store, the offsets at which a codeword first writes and last reads
it, and the earliest offset at which a later codeword with the same slot
writes it again, at the minimum spacing.

.. list-table::
   :header-rows: 1

   * - Store
     - Depth
     - Two engines: used / rewritten
     - One engine: used / rewritten
   * - candidate store
     - 4 codewords
     - 83 to 216 / 4 x 64 + 83 = 339
     - 83 to 272 / 4 x 128 + 83 = 595
   * - delay buffers
     - 8 codewords
     - 3 to 282 / 8 x 64 + 3 = 515
     - 3 to 338 / 8 x 128 + 3 = 1027
   * - tracker queue (positions, flip patterns, flags)
     - 4 codewords
     - 64 to 282 / 4 x 64 + 64 = 320
     - 64 to 338 / 4 x 128 + 64 = 576
   * - sequencer timers
     - 4 codewords
     - 0 to 222 / 4 x 64 = 256
     - 0 to 278 / 4 x 128 = 512

The output stage takes a codeword's status with its first beat and holds
it, so the queue's last read is Forney's last input beat.

The Chien counters load their shadow registers as each step finishes and
copy them into the pass registers when the pass starts. A counter may take
any number of shadow loads between two pass starts, and only the last one in
a cycle before the pass start counts. A load in the pass start's own cycle
counts for the next pass. Each counter publishes its root count, changed
count, metric, degree and length together, in the cycle 66 cycles after its
pass start (offset 206 or 262), and holds all five until its next
publication, through a reset too. A core reset that starts in the cycle of
the pass's last beat or earlier ends the pass without a publication. The previous
codeword's pass starts at offset 140 - 64 = 76 with two engines and
196 - 128 = 68 with one, both before the first shadow load at 83, so a
shadow is never overwritten before its pass has taken it. The engines take a
load every 16 cycles. With one engine the last load of a codeword is at 178
and the first load of the next at 128 + 66 = 194, 16 cycles later, which is
the engine's own step length. With two engines the same holds for each
engine (114 and 130, 122 and 138). The updater runs from offset 65 to 122
(two engines) or 178 (one engine), before the next codeword's updater start
at the minimum spacing plus 65. The Chien pass, winner select, Forney and
output stage each take one codeword for 64 cycles or less, once a spacing.
Larger spacings only move the previous codeword's steps earlier, so every
argument above holds at any spacing of at least the minimum.

Clocks, resets and modes
------------------------

``clk`` (``core_clk``, 889 ps) clocks everything but the register block's AXI
side, which runs on ``axi_aclk`` (``axi_clk``, 1778 ps). The chip divides
``axi_aclk`` from the core clock with aligned rising edges, so every path
between the two clocks is a single-cycle path of 889 ps and the block has no
synchronizer. The constraints add 20 ps to the setup and hold uncertainty of
those paths for the skew that :doc:`integration` allows between the two clock
pins.

Both resets are synchronous and active low, and every flip-flop has a
synchronous reset or none, because the kit's scan flops have no asynchronous
reset. Control state is reset. Wide data registers are reset only where a
four-state simulation needs it: the syndrome accumulators and, from release
1.3, the Chien counters' working coefficients. A clock-gated bank
with reset flops has the reset in its gate enable, so that the reset acts while
the bank is idle. A core register that follows an ``axi_clk`` register takes
neither reset. The register block's ``clear_seen``, which lets a CLEAR act
only in the first of the two core cycles of its request, follows the request
at every core edge, so a core reset of one edge at the clear's own edge
cannot make the clear act again at the next. What each reset does at the ports is in
:doc:`interface`.

The working coefficients of the Chien counters (``coef`` in each of the
nine terms of ``u_chien0`` to ``u_chien7``, 72 bits a counter, 576 in all)
take ``rst_n`` because the four-state run on the derivative's synthesized
and final netlists failed without it (runs 034 and 035). Unreset, they hold
unknown values from power-up, and stepping keeps them unknown until the
first pass start loads them. At a pass start the register takes the load
value through a multiplexer, and synthesis may build that multiplexer from
AND-OR cells that share terms of the step and load paths. In run 034 bit 21
of ``u_chien6`` came out as an expression that reduces at a pass start to
``t & ~t`` for an unknown step value ``t``: zero in logic, unknown in the
cell models. That unknown reached the first two codewords' winner,
corrections and corrected data, and six SRAM accesses.

The reset removes the unknown step value itself, so no sharing of step
terms can form an unknown in any bit, whichever counter, bit and cell
structure synthesis picks at either engine count. From the first edge that
samples ``rst_n`` low, every bit of every term is known, and after the reset
it takes either its step, a fixed linear map over GF(2) of known bits, or
its load at a pass start, from a shadow bank that every counter loads from an
engine result before its first pass start (section Memory and unit
schedules). During the reset the register takes zero whatever its step
value, which rests on the netlist's reset gating giving a known zero beside
an unknown data input.

The shadow bank itself has no reset, so from power-up to each counter's
first shadow load (offset 83 + 8s with two engines or 83 + 16s with one, s
the step, of the first codeword after the reset) it is unknown while
``pass_start`` is low. A multiplexer that shares terms of the load path, the
mirror image of run 034's, could then form an unknown working coefficient
before the first pass. Neither level's netlist has such a structure: the
four-state run passes on both levels' synthesized and final netlists of this
RTL (run 036). A reset on the shadow bank would remove that case too, but it
needs ``rst_n`` in the shadow clock gates' enable. That is a clock-gating
check near the top of the clock tree, about 100 ps earlier than the
counters' registers (the clock gates' arrival of 122 ps against a mean of
223 ps in release 1.1's layout), on the port path that had the least setup
slack in release 1.1 (+23.6 ps, run 033). So the netlist four-state run, a step of ``make
signoff``, stands guard over it, as it does over the cases below.

The Chien unit's other unreset registers stay unreset. The pass and final
copies of degree and length are loaded before they are read. The per-beat
root and change registers are formed from the working coefficients and the
reset lane-valid and flip inputs. The reliability register selects
``beat_rel``, which is unknown from power-up until the first reliability
stream, with the change flag, and the running totals restart at each pass's
first beat through a select on a reset flag and are published only at its
last beat. Whether such a select gives a known value beside an unknown
input depends on the netlist, as for the shadow bank, and rests on the same
four-state runs.

Clock gates are the kit's ICG cells behind the wrapper ``barcoo_clock_gate``,
with their test enable on ``scan_en``. They cover the engines' result
registers, the Chien counters' shadow registers, the four-codeword queue and
the CONTROL register.

The block has two modes. In ``func`` both clocks run at their periods and
``scan_en`` is low. In ``shift`` the chip's clock controller drives both clock
pins with one 200 MHz test clock and ``scan_en`` is high. The shift mode's
constraints leave ``scan_en`` free, so that they time it to every scan flop
and clock gate enable, with the 3,000 ps that the 40% port budget leaves
for setup, and the flow repairs it to the same 3,000 ps. The 12 scan chains
are stitched by location after placement. The few ``axi_clk`` flops end one
chain behind a lockup latch.

Floorplan
---------

The block is a rectangle of 1.6:1 with its long side from west to east. Its
core was sized from the scan-inserted netlist at 54% utilization, counting
standard cells and macros: 5,834 um2 of cells and 1,258 um2 of macros gave a
core of 144.8 x 90.7 um and a die of 149.1 x 95.0 um (release 1.1; release
1.0 had 159.5 x 101.3 um). That core is now frozen in whole sites and rows,
so a later synthesis moves the utilization and not the die. The flow stops
if the scan netlist fills more than 60% of the frozen core. The data flow runs
from west to east, and the units lie in bands in that order. Each band is
sized from its units' area, and the logic bands are then scaled together to
fill the width that the SRAM bands leave. A cell's area counts here as at
least 0.033 um2 per signal pin, because the global placer spreads a cell with
many pins as if it were larger.

From release 1.3 the bands, regions, macro places and pin places are sized
from each level's unit areas of release 1.2's scan netlist, which are kept
in the flow, and not from the netlist of the day. A new synthesis then keeps
the floorplan and pins that a chip has placed: release 1.3's RTL change alone
had moved the AXI pins 0.48 um west (run 036). The flow prints each unit's
area of the day beside its frozen area, stops when the units differ, and
still holds every region under the placer's target density with the day's
areas.

.. list-table::
   :header-rows: 1

   * - Band
     - ``barcoo_rsd``
     - ``barcoo_rsd_x2``
     - Units
   * - west
     - 0 to 14%
     - 0 to 14%
     - input stage, syndromes, updater, tracker and its queue, stacked from
       north to south next to the ``in_*`` pins
   * - engine
     - 14 to 33%
     - 14 to 40%
     - the engines, each in a region of its own at mid height, because its
       broadcast loop reaches every processing element: with one engine a
       region at most twice as tall as it is wide before the columns are
       scaled, with two engines engine 0 north and engine 1 south, each
       nearly square
   * - store
     - 33 to 44%
     - 40 to 50%
     - the three 32x46 store SRAMs stacked at mid height, pins facing east,
       with the store logic beside them, and the register block at the south
       edge under the AXI pins
   * - Chien
     - 44 to 82%
     - 50 to 84%
     - the eight Chien counters in two columns of four, and between them a
       spine with the 256x32 delay buffer against the north edge and the
       delay-buffer logic, winner select and sequencer under it
   * - east
     - 82 to 100%
     - 84 to 100%
     - the 256x64 delay buffer in the north-east corner, Forney under it,
       and the output stage along the ``out_*`` pins

Each unit is fenced in a region of its own while the global placer runs. The
regions tile the core, so the few cells of no unit join a region too: a port
buffer the region nearest its pin, any other cell the region of the unit that
it connects to most. Every region starts under the placer's target density.
The regions are then removed, so that design repair and legalization can put
buffers next to the cells that they drive, and these move cells only a few
microns. The floorplan check reports each unit's centre and the share of its
cell area inside its band, and holds the west-to-east order of the bands.
Pins are placed by interface: ``in_*`` on the west edge, ``out_*`` on the
east edge, ``axi_*`` at the centre of the south edge, and ``clk``, ``rst_n``
and the scan pins on the north edge with ``clk`` at its centre.

Fencing keeps each unit's first reset gates in its own region, so the reset
tree that design repair builds from ``rst_n`` on the north edge reaches the
output stage late. After design repair the worst path runs from ``rst_n`` to
the output stage's registers at -44.5 ps (run 024), so setup is repaired with
50 ps of margin at placement.

The power grid has rails on M1 and M2 and a mesh of 1.6 um straps on M8
(10.8 um pitch) and M9 (21.6 um pitch), which carries the supply pins. M5
straps join the rails to the mesh at 10.8 um pitch, and the SRAMs' M4 pins
to it at 1.08 um pitch, since each SRAM draws about 4.5 mA. Signals and
clocks use M2 to M7. The kit's SRAM Liberty gives about 3.2 mW per SRAM at
889 ps (15.9 mW for the five in run 027), more than the 1.5 mW that the
requirements assume, so the grid is sized for the Liberty figure and the
static drop is checked with it: 1.98% on the worse rail in run 033.

Timing budget
-------------

At SS with 5% OCV and 27 ps of setup uncertainty, a scan flop's
clock-to-output and setup take about 90 ps of the 889 ps, which leaves room
for about 19 XOR2 levels. The RiBM iteration is the loop that can't be
pipelined: the discrepancy and scale registers broadcast to 25 elements, each
with a general multiplier and an XOR. It synthesizes to 12 or 13 levels.
Forney's inverse, the tracker's merge and the winner's comparison tree are
pipelined to fit. High-fanout registers such as the engines' discrepancy and
scale registers are copied by a flow stage that works from placed timing, not
in the RTL.

The ports take their budgets from the mean clock arrival at the registers:
355 ps of input delay on the west stream, 445 ps of output delay on the east
stream, 890 ps each way on the AXI pins against ``axi_clk``, and 445 ps on the
north pins. Every output comes straight from a register, and no input reaches
an output through logic alone. ``rst_n`` is the critical input, because the
outputs must be low from the first edge that samples it low.

Every ``in_*`` pin ends in the input stage's port registers, so the west
budget is spent next to the pins. A stray beat is therefore flagged from
those registers, one cycle after the edge that sampled it, and DROPPED counts
it at the next edge. The register block reads DROPPED as its count plus the
beat still pending. A flag set at the edge of a clear of DROPPED masks, for
one cycle, both the pending beat in the read and its count at the next edge,
so the clear also drops the beat sampled at its own edge. The flag is reset
with the core. Reads and clears therefore see each stray beat at the edge
that sampled it, as :doc:`interface` states.

RTL freeze
----------

The RTL is frozen at commit 769e41b for release 1.4, at both levels. It was
first frozen at 7794f23 with two engines, then at fe0c665 with one engine
for release 1.0, at 45069ac for releases 1.1 and 1.2, and at 4812142 for
release 1.3. From a freeze on, an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and its run record gives that reason.

The change to fe0c665 has its reason in the cell counts: the first synthesis
counted 57,076 cells and the signed-off layout of run 020 placed 59,768, 27%
above the requirements' estimate of about 47,000, and with the same flow one
engine placed 51,097 cells against 59,814 for two (run 021). The
requirements accept one or two engines and ask for the count that comes
nearest the estimate.

The change to 45069ac has its reason in the same counts. Release 1.0 placed
51,304 standard cells with taps apart (run 027), 9% above the estimate with
the engine count already at its lower bound, and run 021's unit counts put
the excess in the tracker, which synthesized to 8,898 cells against about
3,200 planned. Run 029 traced it to the tracker's per-beat syndrome deltas.
The deltas are now formed in the updater from the three final entries, on
the same schedule, and the tracker synthesizes to 939 cells. The same change
counts stray beats from the input stage's port registers, because the worst
setup path of run 027 ran from ``in_valid`` straight into the DROPPED
counter across the engine band (run 030).

The change to 4812142 has its reason in a failing check. The four-state
run on the derivative's synthesized and final netlists failed in runs 034
and 035, with unknown results in the first two codewords, from an unreset
working coefficient of a Chien counter (section Clocks, resets and modes).
Release 1.2 did not take the change, because it rebuilt release 1.1's
netlist byte for byte, and it can still be rebuilt at its own commit.
Release 1.3 adds a synchronous reset on the working coefficients of every
Chien counter and is a new build of both levels. With it the four-state run
passes on both levels' synthesized netlists (19 checks of 19 each, run 036),
and the nine bench runs, the unit benches and the four-state run on the RTL
pass unchanged at both engine counts.

The change to 769e41b has its reason in a failing test. A CLEAR of DROPPED
whose own core edge sampled ``rst_n`` low for that edge alone acted again at
the next edge, so a stray beat sampled there was not counted, against the
rules of :doc:`interface` for clears and resets. The register block's unit
bench drives that case and failed on 4812142. The change takes the core
reset off ``clear_seen`` (section Clocks, resets and modes). The nine bench
runs and the four-state run pass unchanged at both engine counts, and the
unit benches pass with the new case.

Full-rate derivative
--------------------

``barcoo_rsd_x2`` is the same RTL built with two engines, from its own
design file (``designs/barcoo_rsd_x2.json``) with ``make ... DESIGN=barcoo_rsd_x2``.
Its top module is ``barcoo_rsd``, so its views come under that cell name,
and a chip places one level or the other. It takes one codeword every 64
cycles (35.9 Gb/s) at a constant latency of 224 cycles, against 128 cycles
and 280 cycles with one engine.

Its core is frozen at the 54% outline of the two-engine scan netlist of
45069ac: 6,991 um2 of cells and 1,258 um2 of macros gave a core of
156.276 x 97.740 um from (2.16, 2.16) and a die of 160.596 x 102.060 um
(16,390 um2). The bands follow the same rules as the released block's, in
the table under Floorplan. The two engines share the engine band's height,
engine 0 north (41.3 x 48.3 um) and engine 1 south (41.3 x 49.4 um), and
both write the candidate store in the band to their east.

The first placement of the derivative placed 50,565 standard cells, taps
apart, and 2,257 tap cells (run 034). Clock tree and hold repair added
about 5% to the released block after placement (41,228 to 43,613 cells,
run 033), so the planned size of the derivative is about 55,500 placed
cells, of which about 2,260 are tap cells. The requirements' estimate of
about 47,000 placed cells chose the released block's engine count, and it
does not bind the derivative.

One OTU4 line takes eight ``barcoo_rsd`` or four ``barcoo_rsd_x2``, each
set decoding up to 143 Gb/s. From each level's sign-off run of release 1.2
(run 035), the four derivatives place 212,380 standard cells without taps
against 348,904, take 65,562 um2 of macro area against 113,359 um2 and 20
SRAMs against 40, and draw 170.8 mW against 288.0 mW with every instance
busy in the sustained run, 2.47 nJ against 4.14 nJ a codeword. The
integration notes give the comparison in full.

