// Tracker result and codeword flag queue

module barcoo_track_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Flags at the end of the slot
  input  logic        flags_valid,
  input  logic [1:0]  flags_tag,
  input  logic        flags_protocol,
  input  logic        flags_bypass,
  input  logic        flags_hard_only,

  // Tracker results
  input  logic        tracker_done,
  input  logic [23:0] tracker_position,
  input  logic [8:0]  tracker_weak,

  // Chien pass, entry k in lane l at bit 4k+l
  input  logic        pass_start,
  input  logic [1:0]  pass_tag,
  output logic [11:0] pass_match,

  // Forney flips
  input  logic        forney_load,
  input  logic [1:0]  forney_tag,
  input  logic [2:0]  forney_mask,
  output logic [31:0] forney_flip,

  // Flags for the winner and the output stage
  input  logic [1:0]  winner_tag,
  output logic        winner_protocol,
  output logic        winner_bypass,
  output logic        winner_hard_only,
  input  logic [1:0]  output_tag,
  output logic        output_protocol
);

  localparam int ENTRY_BITS = 24 + 9 + 3;

  logic [1:0]            staged_tag;
  logic [2:0]            staged_flags;
  logic [ENTRY_BITS-1:0] entry_data;
  logic [3:0]            entry_clk;
  logic [ENTRY_BITS-1:0] entry0;
  logic [ENTRY_BITS-1:0] entry1;
  logic [ENTRY_BITS-1:0] entry2;
  logic [ENTRY_BITS-1:0] entry3;
  logic [ENTRY_BITS-1:0] winner_entry;
  logic [ENTRY_BITS-1:0] output_entry;
  logic [ENTRY_BITS-1:0] pass_entry_data;
  logic [ENTRY_BITS-1:0] forney_entry_data;

  logic                  pass_run;
  logic [5:0]            pass_count;
  logic                  pass_load;
  logic [5:0]            pass_beat;
  logic [1:0]            pass_tag_held;
  logic [1:0]            pass_entry;
  logic [23:0]           pass_position;
  logic [11:0]           pass_next;

  logic                  forney_run;
  logic [5:0]            forney_count;
  logic                  forney_step;
  logic [5:0]            forney_beat;
  logic [1:0]            forney_tag_held;
  logic [2:0]            forney_mask_held;
  logic [1:0]            forney_entry;
  logic [2:0]            forney_apply;
  logic [23:0]           forney_position;
  logic [8:0]            forney_weak;
  logic [31:0]           forney_next;

  // Hold the flags until the tracker is done
  always_ff @(posedge clk) begin
    if (flags_valid) begin
      staged_tag <= flags_tag;
      staged_flags <= {flags_hard_only, flags_bypass, flags_protocol};
    end
  end

  // Write one entry per codeword through its own clock gate
  assign entry_data = {staged_flags, tracker_weak, tracker_position};

  barcoo_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (tracker_done && (staged_tag == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[0])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= entry_data;
  end

  barcoo_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (tracker_done && (staged_tag == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[1])
  );

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= entry_data;
  end

  barcoo_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (tracker_done && (staged_tag == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[2])
  );

  always_ff @(posedge entry_clk[2]) begin
    entry2 <= entry_data;
  end

  barcoo_clock_gate u_gate3 (
    .clk       (clk),
    .enable    (tracker_done && (staged_tag == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (entry_clk[3])
  );

  always_ff @(posedge entry_clk[3]) begin
    entry3 <= entry_data;
  end

  // Select an entry by tag
  function automatic logic [ENTRY_BITS-1:0] select_entry(
    input logic [1:0]            tag,
    input logic [ENTRY_BITS-1:0] data0,
    input logic [ENTRY_BITS-1:0] data1,
    input logic [ENTRY_BITS-1:0] data2,
    input logic [ENTRY_BITS-1:0] data3
  );
    case (tag)
      2'd0: select_entry = data0;
      2'd1: select_entry = data1;
      2'd2: select_entry = data2;
      default: select_entry = data3;
    endcase
  endfunction

  // Read the flags
  assign winner_entry = select_entry(winner_tag, entry0, entry1, entry2, entry3);
  assign output_entry = select_entry(output_tag, entry0, entry1, entry2, entry3);
  assign winner_protocol = winner_entry[33];
  assign winner_bypass = winner_entry[34];
  assign winner_hard_only = winner_entry[35];
  assign output_protocol = output_entry[33];

  // Step through the Chien pass beats
  assign pass_load = pass_start || pass_run;
  assign pass_beat = pass_start ? 6'd0 : pass_count;
  assign pass_entry = pass_start ? pass_tag : pass_tag_held;
  assign pass_entry_data = select_entry(pass_entry, entry0, entry1, entry2, entry3);
  assign pass_position = pass_entry_data[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      pass_count <= '0;
    end
    else begin
      pass_run <= pass_load && (pass_beat != 6'd63);
      if (pass_load)
        pass_count <= pass_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      pass_tag_held <= pass_tag;
  end

  // Match the lane positions against the entries
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        pass_next[4*k+lane] = pass_load
                            && (pass_position[8*k+2 +: 6] == pass_beat)
                            && (pass_position[8*k +: 2] == lane[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_match <= '0;
    else
      pass_match <= pass_next;
  end

  // Step through the Forney beats
  assign forney_step = forney_load || forney_run;
  assign forney_beat = forney_load ? 6'd0 : forney_count;
  assign forney_entry = forney_load ? forney_tag : forney_tag_held;
  assign forney_apply = forney_load ? forney_mask : forney_mask_held;
  assign forney_entry_data = select_entry(forney_entry, entry0, entry1, entry2, entry3);
  assign forney_position = forney_entry_data[23:0];
  assign forney_weak = forney_entry_data[32:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forney_run <= 1'b0;
      forney_count <= '0;
    end
    else begin
      forney_run <= forney_step && (forney_beat != 6'd63);
      if (forney_step)
        forney_count <= forney_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (forney_load) begin
      forney_tag_held <= forney_tag;
      forney_mask_held <= forney_mask;
    end
  end

  // Build the flip patterns of the winner's entries
  always_comb begin
    forney_next = '0;
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (forney_step
            && forney_apply[k]
            && (forney_position[8*k+2 +: 6] == forney_beat)
            && (forney_position[8*k +: 2] == lane[1:0]))
          forney_next[8*lane +: 8] = forney_next[8*lane +: 8] | (8'd1 << forney_weak[3*k +: 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      forney_flip <= '0;
    else
      forney_flip <= forney_next;
  end

endmodule
