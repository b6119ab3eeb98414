Cells of release 1.0 by unit and function
=========================================

Release 1.0 places 51,304 standard cells without taps, against the
requirements' estimate of about 47,000, and synthesis gives 48,330 (run 028).
This run, 029, splits the synthesized cells of every unit of that netlist by
function and by structure, beside the planned estimate for the unit, so that
the area recovered in the next release can be aimed at the structures that
hold the excess. Nothing in the RTL or the flow changed.

Method
------

The breakdown comes from ``scripts/cell_breakdown.tcl``, run from the
repository root on the release build's ``1_synth.v`` with the RTL of
ce6b975, single-threaded, in about one minute::

   git archive ce6b975 rtl | tar -x -C /var/cache/barcoo_rsd/breakdown/release
   BUILD_DIR=/var/cache/barcoo_rsd/breakdown/run scripts/cell_breakdown.tcl \
      /var/cache/barcoo_rsd/release_build/barcoo_rsd/1_synth.v \
      /var/cache/barcoo_rsd/breakdown/release/rtl

The script stops with exit code 1 when it cannot read the netlist or finds
no module of a unit::

   cell_breakdown: FAIL: unit u_winner not found in /var/cache/barcoo_rsd/breakdown/no_winner_1_synth.v

The script gives two kinds of figure:

- Cells, flip-flops, clock gates and macros of each unit are exact. They are
  counted in the mapped netlist, whose modules are the unit instances (for
  example ``barcoo_tracker$barcoo_rsd.u_tracker``), with each unit's
  submodules (SRAM wrappers, clock gates, Forney's inverters, the delay
  streams) counted with it. Every count equals the Yosys statistics of the
  build. Register bits are grouped by the flop instance names, which
  synthesis takes from a wire that the flop drives.
- The split of the combinational cells is an estimate. After ABC the cells
  carry no useful names, so the script elaborates the same RTL again with
  ``read_slang`` and the flow's define (``BARCOO_NUM_ENGINES=1``), runs
  ``synth -run :fine`` and marks each coarse cell's ``src`` with its type,
  then maps to generic gates (``memory_map``, ``techmap``, ``opt``) and
  splits enables and resets off the flops as ``dfflibmap`` does. Each gate
  is given a function by its coarse cell and its RTL line. Gates inside the
  package's ``gf_mul`` take the line of the call, found through their fanout,
  and a multiplier counts as general when its gates include the operand
  selection. Each gate also takes the first register that it feeds, which
  separates shared control statements by structure. The generic counts are
  then scaled to the unit's mapped combinational cells.

Scaling assumes that ABC maps every structure of a unit with the same ratio
of cells to generic gates. That ratio is 0.86 for the tracker, 1.15 for a
Chien counter and 2.2 for the updater, whose 128-bit load and enable nets
need buffers, so the split of a unit is good to a few hundred cells, not
to the last one. Feeding one XOR of a sum is counted under XOR trees, not
under the multiplier.

As a check on the tracker's split, the flow's synthesis steps (read, coarse
and fine synthesis, ``dfflibmap``, ABC with the flow's script and
constraints) were run on the tracker alone three times, with the release
RTL, with the fresh rows cut from the merge, and with both row inputs of the
merge cut (copies of the RTL in the build folder only):

.. list-table::
   :header-rows: 1

   * - Tracker alone
     - Cells
   * - release RTL
     - 9,237
   * - without fresh rows
     - 6,412
   * - without any delta row
     - 1,289

Cells by unit
-------------

Synthesized counts are standard cells, macros apart. Registers are exact,
and the other columns are scaled estimates. Rest holds the clock gates and
the logic that fits no column. The planned estimate of the tracker covers
the queue (``u_queue``) as well. The Chien row is ``u_chien0``; the eight
counters differ by 7 cells in ``u_chien6``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Registers
     - Constant multipliers
     - General multipliers
     - Muxes
     - Comparators
     - Adders and counters
     - XOR trees
     - Rest
   * - ``u_input``
     - 1,000
     - 921
     - 240
     - 0
     - 0
     - 541
     - 28
     - 63
     - 0
     - 49
   * - ``u_syndrome``
     - 2,000
     - 3,177
     - 257
     - 1,389
     - 0
     - 578
     - 0
     - 0
     - 952
     - 1
   * - ``u_tracker``
     - 3,200
     - 8,898
     - 896
     - 2,504
     - 0
     - 4,994
     - 216
     - 23
     - 0
     - 265
   * - ``u_queue``
     - (with the tracker)
     - 1,126
     - 214
     - 0
     - 0
     - 594
     - 176
     - 28
     - 0
     - 114
   * - ``u_updater``
     - 1,000
     - 1,944
     - 140
     - 0
     - 0
     - 1,465
     - 17
     - 26
     - 284
     - 12
   * - ``u_engine0``
     - 9,800
     - 8,583
     - 564
     - 0
     - 6,959
     - 745
     - 14
     - 40
     - 236
     - 25
   * - ``u_store``
     - 600
     - 754
     - 142
     - 0
     - 0
     - 582
     - 0
     - 0
     - 0
     - 30
   * - ``u_chien0``
     - 1,250
     - 1,757
     - 264
     - 625
     - 0
     - 234
     - 120
     - 201
     - 294
     - 19
   * - ``u_chien0`` to ``u_chien7``
     - 10,000
     - 14,063
     - 2,112
     - 5,003
     - 0
     - 1,873
     - 961
     - 1,609
     - 2,353
     - 152
   * - ``u_winner``
     - 300
     - 898
     - 30
     - 0
     - 0
     - 182
     - 629
     - 0
     - 0
     - 57
   * - ``u_forney``
     - 4,000
     - 4,607
     - 477
     - 1,634
     - 564
     - 873
     - 64
     - 0
     - 763
     - 232
   * - ``u_delay``
     - 600
     - 1,123
     - 242
     - 0
     - 0
     - 706
     - 43
     - 89
     - 0
     - 43
   * - ``u_output``
     - 400
     - 188
     - 49
     - 0
     - 0
     - 92
     - 12
     - 20
     - 0
     - 15
   * - ``u_regs``
     - 1,500
     - 1,517
     - 222
     - 0
     - 0
     - 694
     - 52
     - 447
     - 0
     - 102
   * - ``u_sequencer``
     - 700
     - 470
     - 70
     - 0
     - 0
     - 131
     - 174
     - 60
     - 0
     - 35
   * - top level
     -
     - 61
     - 0
     - 0
     - 0
     - 0
     - 28
     - 0
     - 0
     - 33
   * - total
     - 35,100
     - 48,330
     - 5,655
     - 10,530
     - 7,523
     - 14,050
     - 2,414
     - 2,405
     - 4,588
     - 1,165

Registers by name
-----------------

Bits per register, from the flop names of the netlist. Where synthesis
named the flops after another wire, the RTL register is given in
parentheses. ``read_data`` is the registered read data of the SRAM wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (bits)
   * - ``u_input``
     - ``port_hard`` 32, ``port_rel`` 16, ``port_weak`` 12, ``half_hard`` 32,
       ``half_rel`` 16, ``pack_hard`` 64, ``pack_rel`` 32, ``pack_word`` 5,
       ``pack_tag`` 3, ``beat_index`` 6, ``guard_count`` 6, ``slot_tag`` 3,
       ``next_tag`` 3, 10 single-bit flags
   * - ``u_syndrome``
     - ``accumulator`` 128, ``syndromes`` 128, ``syndromes_valid`` 1
   * - ``u_tracker``
     - ``g_held.g_term.term`` 384 (``list_row``), ``entry_delta`` 384,
       ``list_position`` 24, ``entry_position`` 24, ``list_rel`` 12,
       ``entry_rel`` 12, ``sorted_rel`` 12, ``fresh_position`` 12
       (``sorted_lane`` and ``sorted_index``), ``list_weak`` 9,
       ``entry_weak`` 9, ``sorted_weak`` 9, 5 single-bit flags
   * - ``u_queue``
     - ``entry0`` to ``entry3`` 4 x 36, ``forney_flip`` 32, ``pass_match``
       12, ``pass_count`` 6, ``forney_count`` 6, ``entry_data`` 3
       (``staged_flags``), ``forney_mask_held`` 3, ``staged_tag`` 2,
       ``pass_tag_held`` 2, ``forney_tag_held`` 2, 2 single-bit flags
   * - ``u_updater``
     - ``load_syndromes`` 128, ``phase`` 4, ``step`` 3, ``load_vector`` 3,
       ``running`` 1, ``load`` 1
   * - ``u_engine0``
     - ``delta`` 200, ``theta`` 193, ``result_lambda`` 72, ``result_omega``
       64, ``gamma`` 8, ``k`` 6, ``result_length`` 5, ``iteration`` 4,
       ``working_vector`` 3, ``result_vector`` 3, ``working_tag`` 2,
       ``result_tag`` 2, 2 single-bit flags
   * - ``u_store``
     - ``read_data`` 138, ``read_pending`` 3, ``pending`` 1
   * - ``u_chien0``
     - ``shadow_coef`` 72, ``shadow_len`` 5, ``g_lane.term`` 72
       (``g_term.coef``, the working registers), ``count_rel`` 16,
       ``count_root`` 4, ``count_changed`` 4, ``root_total`` 8,
       ``changed_total`` 8, ``metric_total`` 12, ``root_count`` 8,
       ``changed_count`` 8, ``metric`` 12, ``pass_degree`` 4,
       ``final_degree`` 4, ``degree`` 4, ``pass_length`` 5,
       ``final_length`` 5, ``length`` 5, ``beat_index`` 6, 2 single-bit flags
   * - ``u_winner``
     - ``pair_valid`` 4, ``pair_upper`` 4, ``quad_index`` 4, ``quad_valid``
       2, ``corrections`` 4, ``winner`` 3, 9 single-bit flags
   * - ``u_forney``
     - ``g_lambda.coef`` 72, ``g_lane.omega_term`` 64 (``g_omega.coef``),
       ``odd_1``, ``numerator_1`` to ``numerator_3``, ``base_1`` to
       ``base_3``, ``inverse_3`` and ``out_data`` 32 each, ``conjugate_high``
       16, ``conjugate_low`` 16, ``norm_inverse`` 16 (``norm_reg``, read
       through the GF(16) inverse table), ``active_pipe`` 3, ``apply_reg`` 1,
       ``out_active`` 1
   * - ``u_delay``
     - ``read_data`` 96, ``beat_data`` 48, ``odd_beat`` 48, ``read_addr``
       16, ``beat_count`` 12, ``start_delay`` 8, ``lane_valid`` 4,
       ``read_active`` 2, ``read_pending`` 2, ``beat_run`` 2,
       ``beat_active`` 2, ``read_slot`` 1, ``write_wait`` 1
   * - ``u_output``
     - ``out_data`` 32, ``count`` 6, ``out_corrections`` 4, ``out_winner``
       3, 4 single-bit flags
   * - ``u_regs``
     - ``counter`` 160 (five 32-bit counters), ``axi_rdata`` 32,
       ``address_reg`` 6, ``data_reg`` 5, ``clear_mask`` 5, 14 single-bit
       flags
   * - ``u_sequencer``
     - ``timer_count`` 36, ``timer_active`` 4, ``timer_high`` 4, eight step
       tags 18, eight step pulses 8

Structures of the units over their estimate
-------------------------------------------

Flops are exact, logic is the scaled estimate. Enable and reset logic of a
register is counted with the register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Structure
     - Flops
     - Logic
     - Cells
     - Main functions of the logic
   * - ``u_tracker``
     - ``list_row`` stepping (16 constant multipliers by alpha^3j or alpha^4j per row)
     - 0
     - 2,313
     - 2,313
     - constant multipliers 1,930, muxes 314
   * - ``u_tracker``
     - row merge muxes (``merged_row``)
     - 0
     - 2,315
     - 2,315
     - muxes
   * - ``u_tracker``
     - fresh rows (``fresh_row``, four constant powers of the pattern)
     - 0
     - 1,988
     - 1,988
     - muxes 1,387, constant multipliers 574
   * - ``u_tracker``
     - ``list_row`` register
     - 384
     - 331
     - 715
     - enable muxes
   * - ``u_tracker``
     - ``entry_delta`` register
     - 384
     - 331
     - 715
     - enable muxes
   * - ``u_tracker``
     - lane sort, list, merge control and entries
     - 128
     - 724
     - 852
     - muxes 315, comparators 153
   * - ``u_updater``
     - ``load_syndromes`` register with its load and step muxes
     - 128
     - 841
     - 969
     - muxes
   * - ``u_updater``
     - delta selection (``step_delta``, three rows to one)
     - 0
     - 559
     - 559
     - muxes
   * - ``u_updater``
     - delta addition
     - 0
     - 280
     - 280
     - XOR
   * - ``u_updater``
     - step control
     - 12
     - 124
     - 136
     - muxes 68, adders 26
   * - ``u_chien0``
     - shadow bank
     - 77
     - 0
     - 77
     -
   * - ``u_chien0``
     - working registers
     - 72
     - 9
     - 81
     - load muxes
   * - ``u_chien0``
     - step and load multipliers
     - 0
     - 351
     - 351
     - constant multipliers 278, load muxes 73
   * - ``u_chien0``
     - lane evaluation
     - 0
     - 683
     - 683
     - constant multipliers 347, XOR trees 294, zero tests 37
   * - ``u_chien0``
     - counters and adders (beat sums, totals, results, beat index)
     - 88
     - 334
     - 422
     - adders 201, muxes 100
   * - ``u_chien0``
     - degree and length (degree search, pass and final copies)
     - 27
     - 116
     - 143
     - comparators 64, muxes 52
   * - ``u_syndrome``
     - full-beat Horner step
     - 0
     - 1,337
     - 1,337
     - constant multipliers 810, XOR trees 527
   * - ``u_syndrome``
     - last-beat Horner step
     - 0
     - 1,004
     - 1,004
     - constant multipliers 579, XOR trees 425
   * - ``u_syndrome``
     - ``accumulator`` register and first-beat clear
     - 128
     - 432
     - 560
     - muxes
   * - ``u_syndrome``
     - ``syndromes`` register
     - 129
     - 145
     - 274
     - enable muxes
   * - ``u_forney``
     - lane evaluation
     - 0
     - 1,262
     - 1,262
     - constant multipliers 745, XOR trees 448, compare 64
   * - ``u_forney``
     - inversion (four ``barcoo_gf_inverse``)
     - 48
     - 1,108
     - 1,156
     - table and GF(16) logic
   * - ``u_forney``
     - step and load multipliers
     - 0
     - 1,016
     - 1,016
     - constant multipliers 888, load muxes 128
   * - ``u_forney``
     - error multiply (four general multipliers)
     - 0
     - 596
     - 596
     - general multipliers 564
   * - ``u_forney``
     - pipeline registers and flips
     - 293
     - 141
     - 434
     - muxes 102
   * - ``u_forney``
     - working registers
     - 136
     - 8
     - 144
     - load muxes

Where the excess is
-------------------

The units above their estimates are 14,907 synthesized cells over them,
with the queue counted against the tracker's estimate, and the input stage,
the engine, the output stage and the sequencer are 1,738 under theirs. The tracker's per-beat syndrome delta rows hold the largest
share: stepping, fresh rows, merge muxes, ``list_row`` and ``entry_delta``
come to about 8,050 of the tracker's 8,898 cells, and the tracker alone
drops from 9,237 to 1,289 cells when both row inputs of the merge are cut.
Without the rows the tracker and the queue would be about 2,000 to 2,400
cells, under their 3,200. The rows also cost the updater its 559-cell delta
selection.

The eight Chien counters are 4,063 cells over their estimate, 507 a counter.
The shadow bank, the working registers with their multipliers and the lane
evaluation come to 1,192 cells a counter, near the 1,250 planned. The
counters and adders (422, of which 88 flops) and the degree and length
copies (143) make 565 cells a counter, 4,520 for all eight, and hold the
excess. The syndrome unit is 1,177 over, which is
the separate last-beat Horner network (1,004) with its ``syndromes``
register (274). The winner select is 598 over, in its seven 12-bit metric
comparisons and sixteen success tests (629 cells). The updater is 944 over in
its ``load_syndromes`` register with its two loads (969) and the delta
selection (559). The delay buffers (1,123 against 600) and Forney (4,607
against 4,000) are over by less than the estimates' own spread, and the
queue (1,126) had no estimate of its own.

Not checked
-----------

The scaled split was checked against a separate synthesis for the tracker
only. The Chien, syndrome, updater and Forney splits rest on the scaling
alone. The placed block has 2,974 more cells than the synthesized one (51,304
against 48,330, run 028), and this breakdown does not cover them.
