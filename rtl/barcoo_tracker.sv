// Weak-symbol tracker

module barcoo_tracker
  import barcoo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [5:0]   beat_index,
  input  logic [15:0]  beat_rel,
  input  logic [11:0]  beat_weak,
  output logic         done,
  output logic [23:0]  entry_position,
  output logic [8:0]   entry_weak
);

  localparam int TRACKER_LATENCY = 3;

  // Stage 1: order the lanes of a beat

  logic [LANES-1:0][3:0]       lane_rel;
  logic [LANES-1:0][2:0]       lane_weak;
  logic [LANES-1:0]            lane_before [LANES];
  logic [LANES-1:0][1:0]       lane_rank;
  logic [NUM_TRACKED-1:0][3:0] pick_rel;
  logic [NUM_TRACKED-1:0][1:0] pick_lane;
  logic [NUM_TRACKED-1:0][2:0] pick_weak;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_rel[l] = beat_rel[4*l +: 4];
    assign lane_weak[l] = beat_weak[3*l +: 3];
  end

  // Compare every lane pair, ties to the lower lane.
  // Lane 3 of the last beat is padding and ranks behind every other lane.
  for (genvar a = 0; a < LANES; a++) begin : g_before_row
    for (genvar b = 0; b < LANES; b++) begin : g_before_column
      if (a == b) begin : g_self
        assign lane_before[a][b] = 1'b0;
      end else if (a == LANES - 1) begin : g_padding_row
        assign lane_before[a][b] = !beat_last && (lane_rel[a] < lane_rel[b]);
      end else if (b == LANES - 1) begin : g_padding_column
        assign lane_before[a][b] = beat_last || (lane_rel[a] <= lane_rel[b]);
      end else if (a < b) begin : g_lower
        assign lane_before[a][b] = lane_rel[a] <= lane_rel[b];
      end else begin : g_higher
        assign lane_before[a][b] = lane_rel[a] < lane_rel[b];
      end
    end
  end

  // Rank of a lane is the number of lanes ahead of it
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rank[l] = '0;
      for (int other = 0; other < LANES; other++) begin
        lane_rank[l] = lane_rank[l] + 2'(lane_before[other][l]);
      end
    end
  end

  // Route the three best lanes to their slots
  always_comb begin
    for (int m = 0; m < NUM_TRACKED; m++) begin
      pick_rel[m] = '0;
      pick_lane[m] = '0;
      pick_weak[m] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_rank[l] == 2'(m)) begin
          pick_rel[m] = pick_rel[m] | lane_rel[l];
          pick_lane[m] = pick_lane[m] | 2'(l);
          pick_weak[m] = pick_weak[m] | lane_weak[l];
        end
      end
    end
  end

  logic                        sorted_valid;
  logic                        sorted_first;
  logic                        sorted_last;
  logic [5:0]                  sorted_index;
  logic [NUM_TRACKED-1:0][3:0] sorted_rel;
  logic [NUM_TRACKED-1:0][1:0] sorted_lane;
  logic [NUM_TRACKED-1:0][2:0] sorted_weak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    sorted_first <= beat_first;
    sorted_last <= beat_last;
    sorted_index <= beat_index;
    sorted_rel <= pick_rel;
    sorted_lane <= pick_lane;
    sorted_weak <= pick_weak;
  end

  // Stage 2: merge the beat into the list

  logic [NUM_TRACKED-1:0][3:0]          list_rel;
  logic [NUM_TRACKED-1:0][7:0]          list_position;
  logic [NUM_TRACKED-1:0][2:0]          list_weak;
  logic [NUM_TRACKED-1:0][7:0]          fresh_position;

  for (genvar m = 0; m < NUM_TRACKED; m++) begin : g_fresh
    assign fresh_position[m] = {sorted_index, sorted_lane[m]};
  end

  // Compare held and new entries, held ones winning ties by position
  logic [NUM_TRACKED-1:0] held_ahead [NUM_TRACKED];

  always_comb begin
    for (int i = 0; i < NUM_TRACKED; i++) begin
      for (int m = 0; m < NUM_TRACKED; m++) begin
        held_ahead[i][m] = !sorted_first && (list_rel[i] <= sorted_rel[m]);
      end
    end
  end

  // Merge the two sorted lists of three
  logic [NUM_TRACKED-1:0] take_held [NUM_TRACKED];
  logic [NUM_TRACKED-1:0] take_fresh [NUM_TRACKED];

  always_comb begin
    take_held[0] = {2'b00, held_ahead[0][0]};
    take_fresh[0] = {2'b00, !held_ahead[0][0]};

    take_held[1][0] = !held_ahead[0][0] && held_ahead[0][1];
    take_held[1][1] = held_ahead[0][0] && held_ahead[1][0];
    take_held[1][2] = 1'b0;
    take_fresh[1][0] = held_ahead[0][0] && !held_ahead[1][0];
    take_fresh[1][1] = !held_ahead[0][0] && !held_ahead[0][1];
    take_fresh[1][2] = 1'b0;

    take_held[2][0] = !held_ahead[0][0] && !held_ahead[0][1] && held_ahead[0][2];
    take_held[2][1] = (take_fresh[1][0] || take_held[1][0]) && held_ahead[1][1];
    take_held[2][2] = take_held[1][1] && held_ahead[2][0];
    take_fresh[2][0] = take_held[1][1] && !held_ahead[2][0];
    take_fresh[2][1] = (take_fresh[1][0] || take_held[1][0]) && !held_ahead[1][1];
    take_fresh[2][2] = !held_ahead[0][0] && !held_ahead[0][1] && !held_ahead[0][2];
  end

  logic [NUM_TRACKED-1:0][3:0]          merged_rel;
  logic [NUM_TRACKED-1:0][7:0]          merged_position;
  logic [NUM_TRACKED-1:0][2:0]          merged_weak;

  always_comb begin
    for (int n = 0; n < NUM_TRACKED; n++) begin
      merged_rel[n] = '0;
      merged_position[n] = '0;
      merged_weak[n] = '0;
      for (int i = 0; i < NUM_TRACKED; i++) begin
        if (take_held[n][i]) begin
          merged_rel[n] = merged_rel[n] | list_rel[i];
          merged_position[n] = merged_position[n] | list_position[i];
          merged_weak[n] = merged_weak[n] | list_weak[i];
        end
        if (take_fresh[n][i]) begin
          merged_rel[n] = merged_rel[n] | sorted_rel[i];
          merged_position[n] = merged_position[n] | fresh_position[i];
          merged_weak[n] = merged_weak[n] | sorted_weak[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sorted_valid) begin
      list_rel <= merged_rel;
      list_position <= merged_position;
      list_weak <= merged_weak;
    end
  end

  // Stage 3: hold the result for the next units
  logic list_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_complete <= 1'b0;
    end else begin
      list_complete <= sorted_valid && sorted_last;
    end
  end

  // Take the entries from the merge of the last beat, not from the list, so
  // that the updater has them in the cycle of the first engine load.
  always_ff @(posedge clk) begin
    if (sorted_valid && sorted_last) begin
      entry_position <= merged_position;
      entry_weak <= merged_weak;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= list_complete;
    end
  end

endmodule
