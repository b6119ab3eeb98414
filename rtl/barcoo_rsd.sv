// Barcoo-RSD top level

module barcoo_rsd
  import barcoo_pkg::*;
(
  // Core clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // West input stream
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_hard,
  input  logic [15:0] in_rel,
  input  logic [11:0] in_weak,

  // East output stream
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data,
  output logic        out_fail,
  output logic [3:0]  out_corrections,
  output logic [2:0]  out_winner,

  // South AXI4-Lite
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready
);


  // Build one or two engines
  if (NUM_ENGINES < 1 || NUM_ENGINES > 2) begin : g_engine_check
    $error("barcoo_rsd is built with one or two engines");
  end

  // Engine that runs each test vector: step s of the Gray order goes to
  // engine s mod NUM_ENGINES
  function automatic int engine_of(input int vector);
    int step;
    step = 0;
    for (int s = 0; s < NUM_VECTORS; s++) begin
      if ((s ^ (s >> 1)) == vector)
        step = s;
    end
    return step % NUM_ENGINES;
  endfunction

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Configuration
  logic         control_bypass;
  logic         control_hard_only;

  // Beat bus
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_index;
  logic [2:0]   beat_tag;
  logic [31:0]  beat_hard;
  logic [15:0]  beat_rel;
  logic [11:0]  beat_weak;
  logic         codeword_protocol;
  logic         codeword_bypass;
  logic         codeword_hard_only;

  // Delay-buffer words
  logic         pack_valid;
  logic [2:0]   pack_tag;
  logic [4:0]   pack_word;
  logic [63:0]  pack_hard;
  logic [31:0]  pack_rel;

  // Sequencer steps
  logic         updater_start;
  logic [1:0]   updater_tag;
  logic         rel_start;
  logic [2:0]   rel_tag;
  logic         pass_start;
  logic [1:0]   pass_tag;
  logic         winner_start;
  logic [1:0]   winner_tag;
  logic         store_read;
  logic [1:0]   store_tag;
  logic         hard_start;
  logic [2:0]   hard_tag;
  logic         forney_load;
  logic [1:0]   forney_tag;
  logic         output_start;
  logic [1:0]   output_tag;

  // Syndromes and tracker
  logic [127:0] syndromes;
  logic         syndromes_valid;
  logic         tracker_done;
  logic [23:0]  entry_position;
  logic [8:0]   entry_weak;

  // Updater and engines
  logic [NUM_ENGINES-1:0] engine_load;
  logic [127:0] load_syndromes;
  logic [2:0]   load_vector;
  logic         result_valid [NUM_ENGINES];
  logic [71:0]  result_lambda [NUM_ENGINES];
  logic [63:0]  result_omega [NUM_ENGINES];
  logic [4:0]   result_length [NUM_ENGINES];
  logic [2:0]   result_vector [NUM_ENGINES];
  logic [1:0]   result_tag [NUM_ENGINES];

  // Chien pass
  logic         rel_beat_active;
  logic [3:0]   rel_lane_valid;
  logic [15:0]  rel_beat;
  logic [11:0]  pass_match;
  logic [3:0]   flip_hit [8];
  logic [63:0]  root_count;
  logic [63:0]  changed_count;
  logic [95:0]  metric;
  logic [31:0]  degree;
  logic [39:0]  length;

  // Winner
  logic         winner_protocol;
  logic         winner_bypass;
  logic         winner_hard_only;
  logic         winner_done;
  logic [2:0]   winner;
  logic         winner_fail;
  logic [3:0]   winner_corrections;
  logic         winner_apply;

  // Forney
  logic [71:0]  store_lambda;
  logic [63:0]  store_omega;
  logic         hard_beat_active;
  logic [3:0]   hard_lane_valid;
  logic [31:0]  hard_beat;
  logic [31:0]  forney_flip;
  logic         forney_active;
  logic [31:0]  forney_data;

  // Output
  logic         output_protocol;
  logic         event_codeword;
  logic         event_corrected;
  logic         event_failed;
  logic         event_protocol;
  logic         stray_beat;

  // Input stage
  barcoo_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_start           (in_start),
    .in_hard            (in_hard),
    .in_rel             (in_rel),
    .in_weak            (in_weak),
    .control_bypass     (control_bypass),
    .control_hard_only  (control_hard_only),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_index         (beat_index),
    .beat_tag           (beat_tag),
    .beat_hard          (beat_hard),
    .beat_rel           (beat_rel),
    .beat_weak          (beat_weak),
    .codeword_protocol  (codeword_protocol),
    .codeword_bypass    (codeword_bypass),
    .codeword_hard_only (codeword_hard_only),
    .pack_valid         (pack_valid),
    .pack_tag           (pack_tag),
    .pack_word          (pack_word),
    .pack_hard          (pack_hard),
    .pack_rel           (pack_rel),
    .stray_beat         (stray_beat)
  );

  // Sequencer
  barcoo_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (beat_first),
    .start_tag       (beat_tag),
    .syndromes_valid (syndromes_valid),
    .winner_done     (winner_done),
    .updater_start   (updater_start),
    .updater_tag     (updater_tag),
    .rel_start       (rel_start),
    .rel_tag         (rel_tag),
    .pass_start      (pass_start),
    .pass_tag        (pass_tag),
    .winner_start    (winner_start),
    .winner_tag      (winner_tag),
    .store_read      (store_read),
    .store_tag       (store_tag),
    .hard_start      (hard_start),
    .hard_tag        (hard_tag),
    .forney_load     (forney_load),
    .forney_tag      (forney_tag),
    .output_start    (output_start),
    .output_tag      (output_tag)
  );

  // Syndromes
  barcoo_syndrome u_syndrome (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_hard       (beat_hard),
    .syndromes       (syndromes),
    .syndromes_valid (syndromes_valid)
  );

  // Weak-symbol tracker
  barcoo_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_index     (beat_index),
    .beat_rel       (beat_rel),
    .beat_weak      (beat_weak),
    .done           (tracker_done),
    .entry_position (entry_position),
    .entry_weak     (entry_weak)
  );

  // Tracker results and codeword flags by tag
  barcoo_track_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flags_valid      (beat_last),
    .flags_tag        (beat_tag[1:0]),
    .flags_protocol   (codeword_protocol),
    .flags_bypass     (codeword_bypass),
    .flags_hard_only  (codeword_hard_only),
    .tracker_done     (tracker_done),
    .tracker_position (entry_position),
    .tracker_weak     (entry_weak),
    .pass_start       (pass_start),
    .pass_tag         (pass_tag),
    .pass_match       (pass_match),
    .forney_load      (forney_load),
    .forney_tag       (forney_tag),
    .forney_mask      (winner & {3{winner_apply}}),
    .forney_flip      (forney_flip),
    .winner_tag       (winner_tag),
    .winner_protocol  (winner_protocol),
    .winner_bypass    (winner_bypass),
    .winner_hard_only (winner_hard_only),
    .output_tag       (output_tag),
    .output_protocol  (output_protocol)
  );

  // Syndrome updater
  barcoo_updater u_updater (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (updater_start),
    .syndromes      (syndromes),
    .entry_position (entry_position),
    .entry_weak     (entry_weak),
    .load           (engine_load),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector)
  );

  // Key-equation engine 0
  barcoo_engine u_engine0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (engine_load[0]),
    .load_syndromes (load_syndromes),
    .load_vector    (load_vector),
    .load_tag       (updater_tag),
    .result_valid   (result_valid[0]),
    .result_lambda  (result_lambda[0]),
    .result_omega   (result_omega[0]),
    .result_length  (result_length[0]),
    .result_vector  (result_vector[0]),
    .result_tag     (result_tag[0])
  );

  // Key-equation engine 1
  if (NUM_ENGINES == 2) begin : g_engine1
    barcoo_engine u_engine1 (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (engine_load[1]),
      .load_syndromes (load_syndromes),
      .load_vector    (load_vector),
      .load_tag       (updater_tag),
      .result_valid   (result_valid[1]),
      .result_lambda  (result_lambda[1]),
      .result_omega   (result_omega[1]),
      .result_length  (result_length[1]),
      .result_vector  (result_vector[1]),
      .result_tag     (result_tag[1])
    );
  end

  // Candidate store
  barcoo_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_vector  (result_vector),
    .result_lambda  (result_lambda),
    .result_omega   (result_omega),
    .read_en        (store_read),
    .read_tag       (store_tag),
    .read_vector    (winner),
    .read_lambda    (store_lambda),
    .read_omega     (store_omega)
  );

  // Flip hits of each counter's vector
  for (genvar vector = 0; vector < 8; vector++) begin : g_flip
    localparam logic [2:0] FLIPS = 3'(vector);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign flip_hit[vector][lane] = (FLIPS[0] && pass_match[lane])
                                   || (FLIPS[1] && pass_match[4+lane])
                                   || (FLIPS[2] && pass_match[8+lane]);
    end
  end

  // Chien root counters, each fed by the engine that runs its vector
  barcoo_chien u_chien0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(0)] && (result_vector[engine_of(0)] == 3'd0)),
    .shadow_lambda (result_lambda[engine_of(0)]),
    .shadow_length (result_length[engine_of(0)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[0]),
    .root_count    (root_count[7:0]),
    .changed_count (changed_count[7:0]),
    .metric        (metric[11:0]),
    .degree        (degree[3:0]),
    .length        (length[4:0])
  );

  barcoo_chien u_chien1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(1)] && (result_vector[engine_of(1)] == 3'd1)),
    .shadow_lambda (result_lambda[engine_of(1)]),
    .shadow_length (result_length[engine_of(1)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[1]),
    .root_count    (root_count[15:8]),
    .changed_count (changed_count[15:8]),
    .metric        (metric[23:12]),
    .degree        (degree[7:4]),
    .length        (length[9:5])
  );

  barcoo_chien u_chien2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(2)] && (result_vector[engine_of(2)] == 3'd2)),
    .shadow_lambda (result_lambda[engine_of(2)]),
    .shadow_length (result_length[engine_of(2)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[2]),
    .root_count    (root_count[23:16]),
    .changed_count (changed_count[23:16]),
    .metric        (metric[35:24]),
    .degree        (degree[11:8]),
    .length        (length[14:10])
  );

  barcoo_chien u_chien3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(3)] && (result_vector[engine_of(3)] == 3'd3)),
    .shadow_lambda (result_lambda[engine_of(3)]),
    .shadow_length (result_length[engine_of(3)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[3]),
    .root_count    (root_count[31:24]),
    .changed_count (changed_count[31:24]),
    .metric        (metric[47:36]),
    .degree        (degree[15:12]),
    .length        (length[19:15])
  );

  barcoo_chien u_chien4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(4)] && (result_vector[engine_of(4)] == 3'd4)),
    .shadow_lambda (result_lambda[engine_of(4)]),
    .shadow_length (result_length[engine_of(4)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[4]),
    .root_count    (root_count[39:32]),
    .changed_count (changed_count[39:32]),
    .metric        (metric[59:48]),
    .degree        (degree[19:16]),
    .length        (length[24:20])
  );

  barcoo_chien u_chien5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(5)] && (result_vector[engine_of(5)] == 3'd5)),
    .shadow_lambda (result_lambda[engine_of(5)]),
    .shadow_length (result_length[engine_of(5)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[5]),
    .root_count    (root_count[47:40]),
    .changed_count (changed_count[47:40]),
    .metric        (metric[71:60]),
    .degree        (degree[23:20]),
    .length        (length[29:25])
  );

  barcoo_chien u_chien6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(6)] && (result_vector[engine_of(6)] == 3'd6)),
    .shadow_lambda (result_lambda[engine_of(6)]),
    .shadow_length (result_length[engine_of(6)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[6]),
    .root_count    (root_count[55:48]),
    .changed_count (changed_count[55:48]),
    .metric        (metric[83:72]),
    .degree        (degree[27:24]),
    .length        (length[34:30])
  );

  barcoo_chien u_chien7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shadow_load   (result_valid[engine_of(7)] && (result_vector[engine_of(7)] == 3'd7)),
    .shadow_lambda (result_lambda[engine_of(7)]),
    .shadow_length (result_length[engine_of(7)]),
    .pass_start    (pass_start),
    .beat_active   (rel_beat_active),
    .lane_valid    (rel_lane_valid),
    .beat_rel      (rel_beat),
    .flip_hit      (flip_hit[7]),
    .root_count    (root_count[63:56]),
    .changed_count (changed_count[63:56]),
    .metric        (metric[95:84]),
    .degree        (degree[31:28]),
    .length        (length[39:35])
  );

  // Winner select
  barcoo_winner u_winner (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (winner_start),
    .root_count     (root_count),
    .changed_count  (changed_count),
    .metric         (metric),
    .degree         (degree),
    .length         (length),
    .hard_only      (winner_hard_only),
    .bypass         (winner_bypass),
    .protocol_error (winner_protocol),
    .done           (winner_done),
    .winner         (winner),
    .fail           (winner_fail),
    .corrections    (winner_corrections),
    .apply          (winner_apply)
  );

  // Forney
  barcoo_forney u_forney (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (forney_load),
    .load_lambda (store_lambda),
    .load_omega  (store_omega),
    .apply       (winner_apply),
    .beat_active (hard_beat_active),
    .lane_valid  (hard_lane_valid),
    .beat_hard   (hard_beat),
    .beat_flip   (forney_flip),
    .out_active  (forney_active),
    .out_data    (forney_data)
  );

  // Delay buffers
  barcoo_delay u_delay (
    .clk              (clk),
    .rst_n            (rst_n),
    .pack_valid       (pack_valid),
    .pack_tag         (pack_tag),
    .pack_word        (pack_word),
    .pack_hard        (pack_hard),
    .pack_rel         (pack_rel),
    .rel_start        (rel_start),
    .rel_tag          (rel_tag),
    .rel_beat_active  (rel_beat_active),
    .rel_lane_valid   (rel_lane_valid),
    .rel_beat         (rel_beat),
    .hard_start       (hard_start),
    .hard_tag         (hard_tag),
    .hard_beat_active (hard_beat_active),
    .hard_lane_valid  (hard_lane_valid),
    .hard_beat        (hard_beat)
  );

  // Output stage
  barcoo_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (output_start),
    .beat_active        (forney_active),
    .beat_data          (forney_data),
    .status_fail        (winner_fail),
    .status_corrections (winner_corrections),
    .status_winner      (winner),
    .status_protocol    (output_protocol),
    .out_valid          (out_valid),
    .out_start          (out_start),
    .out_data           (out_data),
    .out_fail           (out_fail),
    .out_corrections    (out_corrections),
    .out_winner         (out_winner),
    .event_codeword     (event_codeword),
    .event_corrected    (event_corrected),
    .event_failed       (event_failed),
    .event_protocol     (event_protocol)
  );

  // Register block
  barcoo_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .control_bypass    (control_bypass),
    .control_hard_only (control_hard_only),
    .event_codeword    (event_codeword),
    .event_corrected   (event_corrected),
    .event_failed      (event_failed),
    .event_protocol    (event_protocol),
    .stray_beat        (stray_beat)
  );

endmodule
