// Barcoo-RSD testbench scoreboard

package barcoo_rsd_scoreboard_pkg;

  import barcoo_ref_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h5253_4431;
  localparam bit [31:0] STATUS_ENGINES = 32'(ENGINES) << 8;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam int MAX_REPORTS = 40;

  // Register addresses
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_CODEWORDS = 8'h10;
  localparam bit [7:0] ADDR_CORRECTED = 8'h14;
  localparam bit [7:0] ADDR_FAILED = 8'h18;
  localparam bit [7:0] ADDR_PROTOCOL = 8'h1C;
  localparam bit [7:0] ADDR_DROPPED = 8'h20;
  localparam bit [7:0] ADDR_CLEAR = 8'h24;

  // Counter indices, as in CLEAR
  localparam int COUNT_CODEWORDS = 0;
  localparam int COUNT_CORRECTED = 1;
  localparam int COUNT_FAILED = 2;
  localparam int COUNT_PROTOCOL = 3;
  localparam int COUNT_DROPPED = 4;

  // Ports as sampled by the scoreboard
  typedef struct packed {
    logic        rst_n;
    logic        in_valid;
    logic        in_start;
    logic [31:0] in_hard;
    logic [15:0] in_rel;
    logic [11:0] in_weak;
    logic        axi_aresetn;
    logic [7:0]  axi_awaddr;
    logic        axi_awvalid;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_wvalid;
    logic        axi_bready;
    logic [7:0]  axi_araddr;
    logic        axi_arvalid;
    logic        axi_rready;
    logic [31:0] stim_record;
  } port_inputs;

  typedef struct packed {
    logic        out_valid;
    logic        out_start;
    logic [31:0] out_data;
    logic        out_fail;
    logic [3:0]  out_corrections;
    logic [2:0]  out_winner;
    logic        axi_awready;
    logic        axi_wready;
    logic [1:0]  axi_bresp;
    logic        axi_bvalid;
    logic        axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        axi_rvalid;
  } port_outputs;

  typedef struct packed {
    logic        start;
    logic [31:0] data;
    logic        fail;
    logic [3:0]  corrections;
    logic [2:0]  winner;
    logic        protocol;
  } stream_beat;

  class flight;
    int in_cycle;
    int record;
    bit bypass;
    bit hard_only;
    bit protocol;
    decode_result expected;
    decode_result predicted;
  endclass

  // Model of the block edge by edge, with the output checks. Its methods are
  // compiled once, which keeps the bench quick to build.
  class scoreboard;
    int cycle = 0;
    int error_count = 0;
    port_inputs inputs;
    port_outputs outputs;

    function void report_error(string text);
      error_count = error_count + 1;
      if (error_count <= MAX_REPORTS)
        $display("ERROR cycle %0d: %s", cycle, text);
      if (error_count == MAX_REPORTS)
        $display("ERROR further errors not printed");
    endfunction

    // Model state
    codeword records [$];
    stream_beat expected_beat [int];
    flight in_flight [$];

    bit core_known = 0;
    bit core_in_reset = 0;
    bit [31:0] counter [0:4];
    int clear_cycle = -1;
    bit [4:0] clear_mask = '0;

    bit slot_open = 0;
    int accepted_cycle = -1;
    int slot_beat = 0;
    int slot_cycle = 0;
    bit slot_protocol = 0;
    bit slot_bypass = 0;
    bit slot_hard_only = 0;
    int slot_record = -1;
    codeword slot_word;

    bit axi_known = 0;
    bit axi_in_reset = 0;
    bit [1:0] control = '0;
    bit aw_held = 0;
    bit w_held = 0;
    bit [7:0] held_address = '0;
    bit [31:0] held_data = '0;
    bit [3:0] held_strobe = '0;
    bit expect_bvalid = 0;
    bit [1:0] expect_bresp = '0;
    bit expect_rvalid = 0;
    bit [31:0] expect_rdata = '0;
    bit [1:0] expect_rresp = '0;
    bit [7:0] expect_raddr = '0;
    bit [7:0] expect_waddr = '0;

    // Statistics
    int accepted_count = 0;
    int guard_starts = 0;
    int output_count = 0;
    int decoded_count = 0;
    int failed_count = 0;
    int protocol_count = 0;
    int encoder_checks = 0;
    int vector_checks = 0;
    int validity_checks = 0;
    int reference_agreements = 0;
    int latency_min = 1 << 30;
    int latency_max = -1;
    int out_start_cycles [$];

    function bit expect_awready();
      return !axi_in_reset && !aw_held && !expect_bvalid;
    endfunction

    function bit expect_wready();
      return !axi_in_reset && !w_held && !expect_bvalid;
    endfunction

    function bit expect_arready();
      return !axi_in_reset && !expect_rvalid;
    endfunction

    // Register read as the slave answers it, from the values before the edge
    function void register_read(bit [7:0] address, output bit [31:0] data,
                                          output bit [1:0] response);
      int index;
      index = int'(address[7:2]);
      data = '0;
      response = OKAY;
      case (index)
        0: data = ID_VALUE;
        1: data = {30'b0, control};
        2: data = STATUS_ENGINES | {31'b0, core_in_reset};
        4, 5, 6, 7, 8: begin
          if (core_in_reset)
            response = SLVERR;
          else
            data = counter[index - 4];
        end
        9: begin
          if (core_in_reset)
            response = SLVERR;
        end
        default: response = SLVERR;
      endcase
    endfunction

    function bit [1:0] register_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
      int index;
      index = int'(address[7:2]);
      case (index)
        0, 2: return OKAY;
        1: begin
          if (strobe[0])
            control = data[1:0];
          return OKAY;
        end
        4, 5, 6, 7, 8: return core_in_reset ? SLVERR : OKAY;
        9: begin
          if (core_in_reset)
            return SLVERR;
          if (strobe[0] && data[4:0] != 0) begin
            clear_mask = data[4:0];
            clear_cycle = cycle + 1;
          end
          return OKAY;
        end
        default: return SLVERR;
      endcase
    endfunction

    // AXI slave at one rising edge of axi_aclk
    function void axi_edge();
      bit awready_before;
      bit wready_before;
      bit arready_before;
      bit [31:0] data;
      bit [1:0] response;

      if (!inputs.axi_aresetn) begin
        axi_known = 1;
        axi_in_reset = 1;
        aw_held = 0;
        w_held = 0;
        expect_bvalid = 0;
        expect_rvalid = 0;
        control = '0;
        return;
      end
      awready_before = expect_awready();
      wready_before = expect_wready();
      arready_before = expect_arready();
      axi_in_reset = 0;

      // Read channel
      if (expect_rvalid && inputs.axi_rready)
        expect_rvalid = 0;
      if (inputs.axi_arvalid && arready_before) begin
        register_read(inputs.axi_araddr, data, response);
        expect_rvalid = 1;
        expect_raddr = inputs.axi_araddr;
        expect_rdata = data;
        expect_rresp = response;
      end

      // Write channels
      if (expect_bvalid && inputs.axi_bready)
        expect_bvalid = 0;
      if (inputs.axi_awvalid && awready_before) begin
        aw_held = 1;
        held_address = inputs.axi_awaddr;
      end
      if (inputs.axi_wvalid && wready_before) begin
        w_held = 1;
        held_data = inputs.axi_wdata;
        held_strobe = inputs.axi_wstrb;
      end
      if (aw_held && w_held) begin
        expect_bresp = register_write(held_address, held_data, held_strobe);
        expect_waddr = held_address;
        expect_bvalid = 1;
        aw_held = 0;
        w_held = 0;
      end
    endfunction

    function void count_event(int index);
      counter[index] = counter[index] + 1;
    endfunction

    function int vector_status(decode_result result);
      return (int'(result.fail) << 8) | (result.corrections << 4) | result.winner;
    endfunction

    // Loops rather than array operators, which the simulator expands into one
    // deeply nested expression that compiles very slowly
    function void pack_words(int symbols [0:255], output bit [31:0] words [0:63]);
      for (int position = 0; position < 256; position++)
        words[position / 4][8 * (position % 4) +: 8] = (position < CODE_LENGTH) ? symbols[position][7:0] : 8'h00;
    endfunction

    function bit symbols_differ(int first [0:255], int second [0:255]);
      for (int position = 0; position < 256; position++)
        if (first[position] != second[position])
          return 1;
      return 0;
    endfunction

    function bit words_differ(bit [31:0] first [0:63], bit [31:0] second [0:63]);
      for (int b = 0; b < 64; b++)
        if (first[b] != second[b])
          return 1;
      return 0;
    endfunction

    // Close a slot: decode it with the reference and schedule its output
    function void finish_slot();
      flight entry;
      stream_beat beat;
      bit [31:0] words [0:63];

      entry = new();
      entry.in_cycle = slot_cycle;
      entry.record = slot_record;
      entry.bypass = slot_bypass;
      entry.hard_only = slot_hard_only;
      entry.protocol = slot_protocol;
      entry.expected = reference::decode(slot_word, slot_bypass, slot_hard_only, slot_protocol);
      entry.predicted = null;
      if (slot_record >= 0 && records[slot_record].has_original) begin
        for (int p = 0; p < CODE_LENGTH; p++)
          slot_word.original[p] = records[slot_record].original[p];
        slot_word.has_original = 1;
        entry.predicted = reference::predict(slot_word, slot_bypass, slot_hard_only, slot_protocol);
        if (entry.predicted.certain) begin
          if (entry.predicted.fail != entry.expected.fail
              || entry.predicted.winner != entry.expected.winner
              || entry.predicted.corrections != entry.expected.corrections
              || symbols_differ(entry.predicted.data, entry.expected.data))
            report_error($sformatf("references disagree on the codeword started in cycle %0d: decoder fail %0d winner %0d corrections %0d, encoder fail %0d winner %0d corrections %0d, data %s",
                                   slot_cycle, entry.expected.fail, entry.expected.winner,
                                   entry.expected.corrections, entry.predicted.fail,
                                   entry.predicted.winner, entry.predicted.corrections,
                                   symbols_differ(entry.predicted.data, entry.expected.data) ? "differs" : "agrees"));
          else
            reference_agreements = reference_agreements + 1;
        end
      end
      if (slot_record >= 0 && records[slot_record].has_vector) begin
        pack_words(entry.expected.data, words);
        if (vector_status(entry.expected) != records[slot_record].vector_status
            || words_differ(words, records[slot_record].vector_data))
          report_error($sformatf("bench reference and case file disagree on the codeword started in cycle %0d: status %03h against %03h",
                                 slot_cycle, vector_status(entry.expected),
                                 records[slot_record].vector_status));
        else
          reference_agreements = reference_agreements + 1;
      end
      in_flight.push_back(entry);

      pack_words(entry.expected.data, words);
      for (int b = 0; b < BEATS; b++) begin
        beat.start = (b == 0);
        beat.data = words[b];
        beat.fail = entry.expected.fail;
        beat.corrections = entry.expected.corrections[3:0];
        beat.winner = entry.expected.winner[2:0];
        beat.protocol = entry.protocol;
        expected_beat[slot_cycle + LATENCY_CYCLES + b] = beat;
      end
      slot_open = 0;
    endfunction

    // Take one input beat into the open slot
    function void store_beat(bit valid);
      int position;
      for (int lane = 0; lane < 4; lane++) begin
        position = 4 * slot_beat + lane;
        if (valid && position < CODE_LENGTH) begin
          slot_word.hard[position] = int'(inputs.in_hard[8 * lane +: 8]);
          slot_word.rel[position] = int'(inputs.in_rel[4 * lane +: 4]);
          slot_word.weakest[position] = int'(inputs.in_weak[3 * lane +: 3]);
        end else begin
          slot_word.hard[position] = 0;
          slot_word.rel[position] = 0;
          slot_word.weakest[position] = 0;
        end
      end
    endfunction

    // Core domain at one rising edge of clk
    function void core_edge(bit [1:0] control_before);
      stream_beat beat;
      int keys [$];

      if (!inputs.rst_n) begin
        core_known = 1;
        slot_open = 0;
        accepted_cycle = -1;
        for (int n = 0; n < 5; n++)
          counter[n] = '0;
        clear_cycle = -1;
        foreach (expected_beat[key])
          if (key >= cycle)
            keys.push_back(key);
        foreach (keys[n])
          expected_beat.delete(keys[n]);
        in_flight.delete();
        return;
      end

      // Count the output codeword that starts at this edge
      if (expected_beat.exists(cycle) && expected_beat[cycle].start) begin
        beat = expected_beat[cycle];
        count_event(COUNT_CODEWORDS);
        if (!beat.fail && beat.corrections != 0)
          count_event(COUNT_CORRECTED);
        if (beat.fail)
          count_event(COUNT_FAILED);
        if (beat.protocol)
          count_event(COUNT_PROTOCOL);
      end

      // Frame the beat sampled at this edge
      if (slot_open) begin
        slot_beat = slot_beat + 1;
        if (!inputs.in_valid || inputs.in_start)
          slot_protocol = 1;
        store_beat(inputs.in_valid);
        if (slot_beat == BEATS - 1)
          finish_slot();
      end else if (inputs.in_valid && inputs.in_start && accepted_cycle >= 0
                   && cycle - 1 - accepted_cycle < SPACING_CYCLES) begin
        count_event(COUNT_DROPPED);
        guard_starts = guard_starts + 1;
      end else if (inputs.in_valid && inputs.in_start) begin
        slot_open = 1;
        accepted_cycle = cycle - 1;
        slot_beat = 0;
        slot_cycle = cycle - 1;
        slot_protocol = 0;
        slot_bypass = control_before[0];
        slot_hard_only = control_before[1];
        slot_record = int'(signed'(inputs.stim_record));
        slot_word = new();
        store_beat(1'b1);
        accepted_count = accepted_count + 1;
      end else if (inputs.in_valid) begin
        count_event(COUNT_DROPPED);
      end else if (inputs.in_start) begin
        report_error("bench drove inputs.in_start without inputs.in_valid, which the specification leaves open");
      end

      // Clear at the core edge after the CLEAR write
      if (clear_cycle == cycle) begin
        for (int n = 0; n < 5; n++)
          if (clear_mask[n])
            counter[n] = '0;
        clear_cycle = -1;
      end
    endfunction

    // Output checks
    int observed [0:255];
    int observed_beats = 0;
    bit observed_fail = 0;
    int observed_corrections = 0;
    int observed_winner = 0;
    flight observed_flight = null;

    function void check_encoder(flight entry);
      decode_result predicted;
      bit [31:0] words [0:63];
      codeword word;
      if (entry == null)
        return;
      if (entry.record >= 0 && records[entry.record].has_vector) begin
        word = records[entry.record];
        pack_words(observed, words);
        vector_checks = vector_checks + 1;
        if ((int'(observed_fail) << 8 | observed_corrections << 4 | observed_winner) != word.vector_status
            || words_differ(words, word.vector_data))
          report_error($sformatf("case file check: codeword started in cycle %0d gives status %03h, file expects %03h",
                                 entry.in_cycle, int'(observed_fail) << 8 | observed_corrections << 4 | observed_winner,
                                 word.vector_status));
        return;
      end
      predicted = entry.predicted;
      if (predicted != null && predicted.certain) begin
        encoder_checks = encoder_checks + 1;
        if (observed_fail != predicted.fail || observed_winner != predicted.winner
            || observed_corrections != predicted.corrections || symbols_differ(observed, predicted.data))
          report_error($sformatf("encoder check: codeword started in cycle %0d with %0d errors gives fail %0d winner %0d corrections %0d, expected fail %0d winner %0d corrections %0d, data %s",
                                 entry.in_cycle, records[entry.record].errors, observed_fail,
                                 observed_winner, observed_corrections, predicted.fail,
                                 predicted.winner, predicted.corrections,
                                 symbols_differ(observed, predicted.data) ? "differs" : "agrees"));
      end else if (!observed_fail && !entry.bypass && !entry.protocol) begin
        validity_checks = validity_checks + 1;
        if (!reference::is_codeword(observed))
          report_error($sformatf("codeword started in cycle %0d leaves with outputs.out_fail low but is not a codeword",
                                 entry.in_cycle));
      end
    endfunction

    function void check_stream();
      stream_beat beat;
      int latency;
      if (expected_beat.exists(cycle)) begin
        beat = expected_beat[cycle];
        if (outputs.out_valid !== 1'b1 || outputs.out_start !== beat.start || outputs.out_data !== beat.data
            || outputs.out_fail !== beat.fail || outputs.out_corrections !== beat.corrections
            || outputs.out_winner !== beat.winner)
          report_error($sformatf("output expected valid 1 start %0d data %08h fail %0d corrections %0d winner %0d, seen valid %b start %b data %08h fail %b corrections %0d winner %0d",
                                 beat.start, beat.data, beat.fail, beat.corrections, beat.winner,
                                 outputs.out_valid, outputs.out_start, outputs.out_data, outputs.out_fail, outputs.out_corrections,
                                 outputs.out_winner));
        expected_beat.delete(cycle);
      end else if (outputs.out_valid !== 1'b0 || outputs.out_start !== 1'b0 || outputs.out_data !== '0 || outputs.out_fail !== 1'b0
                   || outputs.out_corrections !== '0 || outputs.out_winner !== '0) begin
        report_error($sformatf("output expected idle and zero, seen valid %b start %b data %08h fail %b corrections %0d winner %0d",
                               outputs.out_valid, outputs.out_start, outputs.out_data, outputs.out_fail, outputs.out_corrections, outputs.out_winner));
      end

      // Latency of every codeword, measured from what leaves the block
      if (outputs.out_valid === 1'b1 && outputs.out_start === 1'b1) begin
        out_start_cycles.push_back(cycle);
        if (in_flight.size() == 0) begin
          report_error("out_start with no codeword in flight");
          observed_flight = null;
        end else begin
          observed_flight = in_flight.pop_front();
          latency = cycle - observed_flight.in_cycle;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY_CYCLES)
            report_error($sformatf("latency %0d cycles for the codeword started in cycle %0d, expected %0d",
                                   latency, observed_flight.in_cycle, LATENCY_CYCLES));
        end
        observed_beats = 0;
        observed_fail = outputs.out_fail;
        observed_corrections = int'(outputs.out_corrections);
        observed_winner = int'(outputs.out_winner);
      end

      // Collect the codeword for the encoder check
      if (outputs.out_valid === 1'b1 && observed_beats < BEATS) begin
        for (int lane = 0; lane < 4; lane++)
          observed[4 * observed_beats + lane] = int'(outputs.out_data[8 * lane +: 8]);
        observed_beats = observed_beats + 1;
        if (observed_beats == BEATS) begin
          output_count = output_count + 1;
          if (observed_fail)
            failed_count = failed_count + 1;
          else if (observed_corrections != 0)
            decoded_count = decoded_count + 1;
          if (observed_flight != null && observed_flight.protocol)
            protocol_count = protocol_count + 1;
          check_encoder(observed_flight);
          observed_flight = null;
          if (output_count % 50 == 0)
            progress("progress");
        end
      end
    endfunction

    function void check_axi();
      bit ready;
      ready = expect_awready();
      if (outputs.axi_awready !== ready)
        report_error($sformatf("axi_awready expected %0d, seen %b", ready, outputs.axi_awready));
      ready = expect_wready();
      if (outputs.axi_wready !== ready)
        report_error($sformatf("axi_wready expected %0d, seen %b", ready, outputs.axi_wready));
      ready = expect_arready();
      if (outputs.axi_arready !== ready)
        report_error($sformatf("axi_arready expected %0d, seen %b", ready, outputs.axi_arready));
      if (outputs.axi_bvalid !== expect_bvalid)
        report_error($sformatf("axi_bvalid expected %0d, seen %b", expect_bvalid, outputs.axi_bvalid));
      else if (expect_bvalid && outputs.axi_bresp !== expect_bresp)
        report_error($sformatf("axi_bresp for address %02h expected %0d, seen %0d", expect_waddr,
                               expect_bresp, outputs.axi_bresp));
      if (outputs.axi_rvalid !== expect_rvalid)
        report_error($sformatf("axi_rvalid expected %0d, seen %b", expect_rvalid, outputs.axi_rvalid));
      else if (expect_rvalid && (outputs.axi_rresp !== expect_rresp || outputs.axi_rdata !== expect_rdata))
        report_error($sformatf("read of address %02h expected response %0d data %08h, seen %0d data %08h",
                               expect_raddr, expect_rresp, expect_rdata, outputs.axi_rresp, outputs.axi_rdata));
    endfunction

    function codeword make_codeword(int errors, bit chase_bias);
      codeword word;
      int positions [$];
      int position;
      int value;
      int fixes;

      word = new();
      for (int p = 0; p < MESSAGE_LENGTH; p++)
        word.original[p] = $urandom_range(0, 255);
      reference::encode(word);
      for (int p = 0; p < CODE_LENGTH; p++) begin
        word.hard[p] = word.original[p];
        word.rel[p] = $urandom_range(3, 15);
        word.weakest[p] = $urandom_range(0, 7);
      end

      // Fill the padding lane with noise, often at reliability 0
      word.hard[255] = $urandom_range(0, 255);
      word.rel[255] = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 15);
      word.weakest[255] = $urandom_range(0, 7);

      while (positions.size() < errors) begin
        position = $urandom_range(0, CODE_LENGTH - 1);
        if (!(position inside {positions}))
          positions.push_back(position);
      end

      // Beyond eight errors, flip the weakest bit of the least reliable errors,
      // so that a test vector can bring the count back to eight
      fixes = (chase_bias && errors > 8) ? errors - 8 : 0;
      foreach (positions[n]) begin
        position = positions[n];
        if (n < fixes) begin
          word.rel[position] = 0;
          value = 1 << word.weakest[position];
        end else begin
          word.rel[position] = $urandom_range(fixes > 0 ? 1 : 0, 3);
          if ($urandom_range(0, 2) == 0)
            value = 1 << word.weakest[position];
          else
            value = $urandom_range(1, 255);
        end
        word.hard[position] = word.hard[position] ^ value;
      end
      word.errors = errors;
      return word;
    endfunction

    // Codeword that only one test vector decodes. The three tracked entries
    // sit at reliability 0, each an error that its flip repairs where the
    // vector sets its bit, and eight more errors lie at reliability 1 or 2.
    // Every other vector leaves more than eight errors.
    function codeword make_vector_codeword(int vector);
      codeword word;
      int tracked [$];
      int positions [$];
      int position;

      word = new();
      for (int p = 0; p < MESSAGE_LENGTH; p++)
        word.original[p] = $urandom_range(0, 255);
      reference::encode(word);
      for (int p = 0; p < CODE_LENGTH; p++) begin
        word.hard[p] = word.original[p];
        word.rel[p] = $urandom_range(4, 15);
        word.weakest[p] = $urandom_range(0, 7);
      end
      word.hard[255] = $urandom_range(0, 255);
      word.rel[255] = 0;
      word.weakest[255] = $urandom_range(0, 7);

      // Place the tracked entries in position order
      while (tracked.size() < 3) begin
        position = $urandom_range(0, CODE_LENGTH - 1);
        if (!(position inside {tracked}))
          tracked.push_back(position);
      end
      tracked.sort();
      foreach (tracked[k]) begin
        word.rel[tracked[k]] = 0;
        if (vector[k])
          word.hard[tracked[k]] = word.hard[tracked[k]] ^ (1 << word.weakest[tracked[k]]);
      end

      // Add the eight errors that every candidate must correct
      while (positions.size() < 8) begin
        position = $urandom_range(0, CODE_LENGTH - 1);
        if (!(position inside {tracked}) && !(position inside {positions}))
          positions.push_back(position);
      end
      foreach (positions[n]) begin
        word.rel[positions[n]] = $urandom_range(1, 2);
        word.hard[positions[n]] = word.hard[positions[n]] ^ $urandom_range(1, 255);
      end
      word.errors = 8 + vector[0] + vector[1] + vector[2];
      return word;
    endfunction

    function int add_record(codeword word);
      records.push_back(word);
      return records.size() - 1;
    endfunction

    function void progress(string label);
      $display("[%0d] %s: %0d accepted, %0d dropped in the guard, %0d out (%0d corrected, %0d failed, %0d protocol), %0d errors so far",
               cycle, label, accepted_count, guard_starts, output_count, decoded_count, failed_count,
               protocol_count, error_count);
    endfunction

    function int random_errors();
      return $urandom_range(0, 12);
    endfunction

    function new();
      reference::gf_init();
      for (int n = 0; n < 5; n++)
        counter[n] = '0;
    endfunction

    // Model one rising edge of clk, which is also an AXI edge in odd cycles
    function void clock_edge(port_inputs sampled);
      bit [1:0] control_before;
      inputs = sampled;
      cycle = cycle + 1;
      control_before = control;

      // The core domain is in reset at every edge that samples rst_n low, and an
      // AXI access at such an edge is answered as in reset
      core_in_reset = !inputs.rst_n;
      if (cycle[0])
        axi_edge();
      core_edge(control_before);
    endfunction

    // Check the outputs in the second half of a cycle
    function void check(port_outputs sampled);
      outputs = sampled;
      if (core_known)
        check_stream();
      if (axi_known)
        check_axi();
    endfunction

    function bit busy();
      return expected_beat.size() != 0 || in_flight.size() != 0 || slot_open;
    endfunction

  endclass

  // One cycle of stream stimulus; at_cycle -1 means the next free cycle
  typedef struct packed {
    logic        valid;
    logic        start;
    logic        reset_n;
    logic [31:0] hard;
    logic [15:0] rel;
    logic [11:0] weakest;
    int          record;
    int          at_cycle;
  } stream_step;

  // Queue of stream steps, filled by the tests and emptied by the driver
  class stimulus;
    stream_step steps [$];
    int pushed = 0;
    int driven = 0;
    int next_at = -1;
    int start_step = -1;
    int since_start = SPACING_CYCLES;

    // Count steps since the last codeword start; a core reset ends the guard
    function void push(stream_step step);
      step.at_cycle = next_at;
      next_at = -1;
      steps.push_back(step);
      pushed = pushed + 1;
      if (!step.reset_n)
        since_start = SPACING_CYCLES;
      else if (since_start < SPACING_CYCLES)
        since_start = since_start + 1;
    endfunction

    // Pin the next step to a cycle
    function void at(int target);
      next_at = target;
    endfunction

    function stream_step noise(bit valid, bit reset_n);
      stream_step step;
      step.valid = valid;
      step.start = 1'b0;
      step.reset_n = reset_n;
      step.hard = $urandom;
      step.rel = 16'($urandom);
      step.weakest = 12'($urandom);
      step.record = -1;
      step.at_cycle = -1;
      return step;
    endfunction

    // Beats outside valid_mask go low with noise on the data, start_mask adds
    // start flags inside the slot, and reset_mask holds rst_n low. Idle steps
    // keep the start at the minimum spacing unless the start is pinned to a
    // cycle or early is set, which sends it inside the guard.
    function void send(codeword word, int record, bit [63:0] valid_mask, bit [63:0] start_mask,
                       bit [63:0] reset_mask, bit early = 0);
      stream_step step;
      int position;
      if (!early && next_at < 0)
        while (since_start < SPACING_CYCLES)
          push(noise(1'b0, 1'b1));
      start_step = pushed;
      for (int b = 0; b < BEATS; b++) begin
        if (b == 0 && !early && !reset_mask[0])
          since_start = 0;
        if (b == 0 || valid_mask[b]) begin
          step.valid = 1'b1;
          step.start = (b == 0) || start_mask[b];
          for (int lane = 0; lane < 4; lane++) begin
            position = 4 * b + lane;
            step.hard[8 * lane +: 8] = word.hard[position][7:0];
            step.rel[4 * lane +: 4] = word.rel[position][3:0];
            step.weakest[3 * lane +: 3] = word.weakest[position][2:0];
          end
          step.record = record;
        end else begin
          step = noise(1'b0, 1'b1);
          step.start = start_mask[b];
        end
        step.reset_n = !reset_mask[b];
        push(step);
      end
    endfunction

    function void idle(int cycles, bit reset_n);
      repeat (cycles)
        push(noise(1'b0, reset_n));
    endfunction

    function void stray(int count, bit reset_n);
      repeat (count)
        push(noise(1'b1, reset_n));
    endfunction
  endclass

  // One AXI4-Lite access, issued in the first half of the AXI cycle issue_cycle
  class axi_request;
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int issue_cycle;
    bit timed;
    bit done;
    bit [1:0] response;

    function new(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, int issue_cycle);
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      this.issue_cycle = issue_cycle;
      address_delay = 0;
      data_delay = 0;
      timed = 0;
      done = 0;
      response = '0;
    endfunction
  endclass

endpackage
