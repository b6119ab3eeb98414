Design review
=============

The plan was reviewed by engineers who had no part in it and who got only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review of the plan added the cases
R2-1 and R2-2. The one-engine setting of the specification was reviewed the
same way, by a reviewer who had no part in it and got only the requirements
and the specification, and who worked start spacings from 128 to 200
cycles, early starts, a core reset in mid-codeword, the memories' depths and
the latency through it. That review found no serious fault and gave the
rows R3-1 to R3-7. The area recovery of release 1.1, which moved the
forming of the syndrome deltas from the tracker to the updater and the
counting of stray beats behind the input registers, was reviewed the same
way by one reviewer. The reviewer worked a tracked symbol in the last beat,
ties at the last position, the padding lane, codewords with fewer than three
distinct reliabilities, core resets at five points, starts at the minimum
spacing and the first delta's deadline at both settings, and DROPPED against
clears, reads and resets, and checked the exponent arithmetic and the
rotating register cycle by cycle in small scratch models. That review found
no serious fault and gave the rows R4-1 to R4-3. The reset on the Chien
counters' working coefficients of release 1.3, with the counters'
publication and shadow-load text that release 1.2 had added without review,
was read the same way by one reviewer, who worked the first pass after a
power-up reset, core resets at five points of a pass, passes at the minimum
spacing of both settings and repeated shadow loads, partly in small scratch
simulations, including gate-level models of the load multiplexer. That
review gave the rows R5-1 to R5-6, one of them serious in the argument for
the reset. Each row gives the failing case, its severity, the fix
that went into the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One error of value 0x01 at p = 0. RiBM returns the locator
       1 + 0x8E x and the evaluator 0x16. The textbook Forney formula gives
       0x2C, so the word leaves wrong with ``out_fail`` low. Only 15 of the
       255 positions come out right by chance.
     - serious
     - Forney's formula for first root alpha^0 on RiBM's evaluator is stated
       in the specification (section "Error values") and used by the model.
       The extra power of X is folded into the evaluator's stepping
       constants.
     - single-error sweep over all 255 positions (vector set
       ``single_sweep``, run ``test=vectors``); model self-test against the
       textbook form
   * - DR-2
     - The padding lane is position 255, which is the same field point as
       position 0. An error at p = 0 then gives two roots against degree 1.
       A Horner sum over 64 full beats is alpha^j S_j, which moves every
       error one position. A padding lane with reliability 0 is picked by
       the tracker.
     - serious
     - The input stage forces the padding to zero and it takes no part in
       any unit. The syndrome unit uses three-lane constants on the last
       beat.
     - vector set ``edges``: errors at p = 0 and p = 254, random padding
       data, reliability 0 on the padding lane
   * - DR-3
     - Nine errors, one in the weakest bit of the least reliable symbol.
       Test vector 1 wins, but without the flip positions and patterns after
       the tracker, Forney leaves that symbol wrong with ``out_fail`` low.
     - serious
     - A four-codeword queue carries positions, patterns and reliabilities
       to the Chien counters and Forney.
     - vector set ``chase``: nine- and eleven-error words that only test
       vector 1 or 7 decodes, exact output checked
   * - DR-4
     - With the last candidate at offset 138 and the Chien pass at 142, a
       write, read-back and shadow load share one spare cycle. At spacings
       of 65 to 72 cycles the previous winner's read meets the read-back.
     - serious
     - The Chien shadow registers load from the engine bus as it passes
       the store. Only Forney reads the store, and its read always wins.
     - run ``test=spacing`` (64 to 200 cycles in single steps, every
       latency checked); an assertion in each SRAM wrapper that a read and
       a write never share a cycle
   * - DR-5
     - Bypass is written, then ``axi_aresetn`` is asserted alone. The
       configuration bank's clock gate opens only on a write, so its reset
       never acts. At power-up the bank stays unknown.
     - serious
     - A gated bank with reset flops has the reset in its gate enable.
     - run ``test=axi_reset`` (non-default CONTROL, reset alone, access in
       the first cycle after); the four-state simulation
   * - DR-6
     - A start 40 cycles into a codeword, or 64 cycles after the previous
       one with one engine, finds no free engine, and both words leave
       wrong with ``out_fail`` low.
     - serious
     - A start inside a slot is ignored and marks the codeword as a
       protocol error. With two engines every start after a slot has an
       engine. The one-engine variant is not built.
     - run ``test=protocol``: starts at offsets 1, 40 and 63, the latency
       of every later codeword
   * - DR-7
     - The first floorplan's engine band, 41 x 91 um, holds two engines of
       about 1,300 um2 each at about 70%, and 75 to 85% after scan and
       repair, against 54%.
     - serious
     - Each region is sized from its units' synthesized area at 54%.
     - per-region utilization in the floorplan check of CI
   * - DR-8
     - AXI ready and valid forced low by logic from ``axi_aresetn`` leave
       1778 - 890 - 890 = -2 ps. ``rst_n`` to ``out_valid`` fails the same
       way against the east budget.
     - serious
     - Every output is driven by a register of its own clock, and no input
       reaches an output through logic alone.
     - early sign-off run (no input-to-output path); runs ``test=core_reset``
       and ``test=axi_reset`` check the first reset cycle
   * - DR-9
     - The kit's SRAM model ORs a write into the old contents, so a reused
       store or buffer slot is corrupted in simulation.
     - minor
     - The project's simulations use corrected models of each macro.
     - run ``test=workload`` (several hundred codewords back to back)
   * - DR-10
     - An AXI write that clears a core counter is held for one AXI cycle,
       so it acts on two core edges and loses an event in the second.
     - minor
     - The clear acts in exactly one core cycle, and the interface document
       gives the outcome when it meets an increment.
     - run ``test=axi`` (event swept across both core cycles of the clear)
   * - DR-11
     - The kit's SRAM Liberty gives about 3.1 mW per macro at 889 ps,
       against the 1.5 mW that the requirements assume.
     - minor
     - The grid is sized for the Liberty figure, the stricter one.
     - sign-off power and IR drop
   * - DR-12
     - The first timing budget left out scan-flop clock-to-output, setup
       and the 5% derate, so it counted about 25 XOR levels a cycle where
       about 19 fit.
     - minor
     - Forney's inversion, the tracker's selection and the winner tree are
       pipelined to 19 levels.
     - SS timing of the synthesized and placed netlist
   * - DR-13
     - The AXI ports add up to 100 pins, not 112, and the unit table's sum
       was wrong.
     - minor
     - Figures corrected.
     - pin count in the floorplan check
   * - R2-1
     - 255 symbols of 0xFF give S_0 = 0xFF and S_1 to S_15 = 0. RiBM ends
       with a constant locator, degree 0 and no roots, so "roots = degree"
       accepts a word that is not a codeword, with ``out_fail`` low.
     - serious
     - A candidate succeeds only when its root count, its degree and its
       register length L = (16 - k) / 2 are equal.
     - vector set ``edges`` (all-0xFF word fails); model self-test
   * - R2-2
     - ``clk`` and ``axi_aclk`` reach the block by separate routes. A few
       tens of ps of skew between the ports, which block timing does not
       see, break a crossing closed at zero hold slack.
     - serious
     - The integration notes limit the port skew to 20 ps, and the
       constraints add 20 ps to the setup and hold uncertainty of every
       path between the two clocks, in both modes.
     - sign-off timing in both modes
   * - R3-1
     - The specification explained the 56 extra cycles of the one-engine
       latency as eight steps of 16 cycles against eight of 8, which is 64.
     - minor
     - The 56 cycles are derived from the last step's load (178 against
       122) and result (195 against 139).
     - ``FIGURE latency_cycles`` of the sustained run at each setting
   * - R3-2
     - "Every later step is 56 cycles later" does not hold for engine steps
       1 to 6, and "at most 64 cycles, the engines aside" leaves out the
       updater and the tracker's delta registers, which hold a codeword
       from 65 to 178 with one engine.
     - minor
     - The Timeline and the unit paragraph give the engine steps by formula
       and the updater's and deltas' spans.
     - spacing sweep at the minimum spacing of each setting
   * - R3-3
     - Step s loads at 66 + 16s and finishes at 83 + 16s, 17 cycles for 16
       iterations, while step s + 1 loads at 82 + 16s. Read as "the load
       edge, then 16 iteration edges", the next load overwrites the
       elements during the last iteration and every candidate is wrong.
     - minor
     - The Timeline states which edges carry the load and the iterations,
       and that the separate result register takes the sixteenth
       iteration's outcome at the edge of the next load.
     - vector sets at both settings; engine unit bench
   * - R3-4
     - With two engines at a spacing of 64, a codeword's mode or protocol
       flag kept in one register until the queue write at 67 is overwritten
       by the next codeword's start at 64 or its first beat at 66.
     - minor
     - The Timeline writes the flags to the queue at 64, with the mode taken
       at the start; the tracker entries follow at 67.
     - protocol run with starts back to back; CONTROL write before a start
       in the modes run
   * - R3-5
     - The unit table and the memory table listed different contents for
       the tracker's queue, and the queue's last read was given as 342 where
       the output stage holds the status itself.
     - minor
     - The queue carries positions, flip patterns and flags; the deltas go
       to the updater directly. Its span is 64 to 282 (two engines) or 338
       (one engine), Forney's last input beat.
     - spacing sweep at each setting's minimum spacing
   * - R3-6
     - The floorplan section gave one core and an engine band with engine 1
       in the south half, without saying for which setting, and its core
       of 163 x 102 um gives 55.5%, not 54%, for the stated areas.
     - minor
     - The floorplan section gives the core and the bands of the built
       setting from its own scan netlist at 54%.
     - floorplan check on the placed and final databases
   * - R3-7
     - "A new codeword at the minimum spacing without a gap" leaves open
       what a source at a 64-cycle rate gets from a one-engine block.
     - minor
     - The specification states the sustained rate, the 64 idle cycles in
       every 128 with one engine, and that a start every 64 cycles loses
       every second codeword to the guard.
     - protocol run (starts at offsets 64 and 127 with one engine)
   * - R4-1
     - The Timeline put "tracker entries registered" at 66 beside "engine 0
       loads" at 66, where a load in cycle 66 acts at the edge that ends it.
       Read that way, the entries are valid only from 67, one edge after the
       first delta terms are added, and step 1 takes the previous
       codeword's entry 0 (position 254, weak bit 0 against position 0,
       weak bit 7 gives the terms 0x01 in place of 0x80).
     - minor
     - The tracker section and the Timeline state the edges: beat 63 is
       merged and the entries taken at the edge that ends cycle 65, and
       they are valid from cycle 66.
     - tracker unit bench (entries checked from cycle 66); updater unit
       bench with noise on the entries outside their stable window; vector
       sets at both settings
   * - R4-2
     - A clear of DROPPED at core edge C with a stray beat sampled at C and
       a read at the next AXI edge must return 0. "The clear drops the beat"
       left open whether the pending beat is masked in the read or only in
       the next increment, and a design that masks only the increment
       returns 1.
     - minor
     - The specification states that a flag set at the clear's edge masks
       both the pending beat in the read and its count at the next edge,
       for one cycle, and that the flag is reset with the core.
     - register block unit bench (clear against a stray beat at the edge
       before, at and after it, reads right after); CLEAR swept against
       DROPPED in the top-level ``axi`` run
   * - R4-3
     - Two sentences were false at the minimum spacing with two engines:
       the syndrome register does not hold still from the step 7 load to
       the next start (that start is at offset 64, before the load at 122),
       and the engine works on a codeword until the edge that ends cycle
       138, not until the last load.
     - minor
     - The register holds until the next codeword's syndromes are loaded at
       its offset 65, and the engines' span is given to 138 (two engines)
       or 194 (one engine).
     - sustained run at the minimum spacing of each setting
   * - R5-1
     - The argument that every input of the working coefficients' load
       multiplexer is known after the reset was false: the shadow bank has
       no reset and is unknown until the counter's first shadow load, at
       offset 83 + 8s or 83 + 16s of the first codeword. A gate-level model
       of a multiplexer that shares load terms, the mirror image of run
       034's, turned a reset term unknown within four cycles with
       ``pass_start`` low, and with a run-034 bit in the same term the first
       pass came out unknown again.
     - serious
     - The specification now claims only what the reset covers, every
       structure that shares step terms, in every bit of every counter,
       and states that load-side sharing before the first shadow load rests
       on the four-state run of each level's netlists, with the reason for
       leaving the shadow bank unreset (a clock-gating check about 100 ps
       early on the port path with the least setup slack).
     - four-state run on both levels' synthesized and final netlists, a step
       of ``make signoff`` (run 036)
   * - R5-2
     - The per-beat reliability register was said to be formed from reset
       or loaded inputs, but it selects ``beat_rel``, which is unknown from
       power-up until the first reliability stream, with the change flag.
     - minor
     - The specification names it beside the running totals' restart as a
       select whose known output depends on the netlist.
     - four-state run on both levels' netlists (run 036)
   * - R5-3
     - "From the first reset cycle on, every bit of every term is known"
       is false in the first cycle with ``rst_n`` low, before the edge that
       samples it.
     - editorial
     - The text counts from the first edge that samples ``rst_n`` low, as
       the interface's reset section does.
     - none needed
   * - R5-4
     - "Only the last shadow load before a pass start counts" left open a
       load in the pass start's own cycle, which the pass does not take.
     - editorial
     - The specification says the last load in a cycle before the pass
       start counts, and a load in its own cycle counts for the next pass.
     - Chien unit bench (loads in the previous pass start's cycle)
   * - R5-5
     - The publication sentence said nothing of resets. A reset that starts
       in the cycle of the last beat or earlier ends the pass with no
       publication, one that starts a cycle later does not, and the
       published values hold through a reset.
     - editorial
     - The specification states both cases and that the results hold
       through a reset.
     - Chien unit bench (core resets in mid-pass, at the last beat and one
       cycle after it)
   * - R5-6
     - The freeze section, the verification and integration notes and the
       README still described release 1.2's RTL and its four-state miss.
     - minor
     - The freeze section names the new freeze commit and the reason for
       the change, and the notes and README were brought up to date with
       release 1.3's runs.
     - the release's record (run 037)
