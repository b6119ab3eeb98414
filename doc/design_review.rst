Design review
=============

The plan was reviewed by engineers who had no part in it and who got only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review of the plan added the cases
R2-1 and R2-2. Each row gives the failing case, its severity, the fix that
went into the specification, and the test or run that covers it.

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
