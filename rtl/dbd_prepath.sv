// Pre-path checker: noise floor, leading edge and the window ahead of the first path.
module dbd_prepath
  import dbd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic              beat_chain,
  input  logic [4:0]        beat_group,
  input  logic              beat_overwrite,
  input  logic [191:0]      beat_taps,
  input  logic              sb_abort,
  input  cfg_t              sb_cfg,
  output logic [1:0]        win_ready,
  output logic [1:0][575:0] win,
  output logic [1:0]        found,
  output logic [1:0][7:0]   first_path,
  output logic [1:0][11:0]  path_mag,
  output logic [1:0][17:0]  early,
  output logic [1:0][11:0]  peak,
  output logic              clk_en
);

  // MAGNITUDES AND THRESHOLD
  function automatic logic [11:0] magnitude_of(input logic [23:0] sample);
    logic [11:0] abs_i;
    logic [11:0] abs_q;
    abs_i = sample[23] ? 12'(-sample[23:12]) : sample[23:12];
    abs_q = sample[11] ? 12'(-sample[11:0]) : sample[11:0];
    return (abs_i > abs_q) ? abs_i + 12'(abs_q >> 1) : abs_q + 12'(abs_i >> 1);
  endfunction

  // The threshold is taken from the floor register as it stands at the
  // chain's first beat, before the chain's own floor update.
  logic        chain_start;
  logic [11:0] floor_reg [2];
  logic [11:0] floor_select;
  logic [5:0]  range_offset;
  logic        tap_valid;
  logic        tap_chain;
  logic [4:0]  tap_group;
  logic        tap_start;
  logic        tap_end;                 // cleared by an abort
  logic        tap_in_range;
  logic [11:0] tap_magnitude [8];
  logic [16:0] threshold;

  assign chain_start = beat_valid && beat_group == 5'd0;
  assign floor_select = beat_overwrite ? sb_cfg.nf_init : floor_reg[beat_chain];
  assign range_offset = {1'b0, beat_group} - {1'b0, sb_cfg.nf_start};

  always_ff @(posedge clk) begin
    tap_valid <= rst ? 1'b0 : beat_valid;
    tap_end <= rst ? 1'b0 : beat_valid && beat_group == 5'd31;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      tap_chain <= beat_chain;
      tap_group <= beat_group;
      tap_start <= beat_group == 5'd0;
      tap_in_range <= !range_offset[5] && range_offset[4:0] < (5'd1 << sb_cfg.nf_log2);
      for (int j = 0; j < 8; j++) begin
        tap_magnitude[j] <= magnitude_of(beat_taps[24*j +: 24]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_start) begin
      threshold <= 17'((20'(floor_select) * 20'(sb_cfg.le_mult)) >> 3);
    end
  end

  // LEADING EDGE AND BEAT SUMS
  logic [7:0]  above;
  logic [7:0]  crossing;
  logic [2:0]  crossing_index;
  logic [11:0] crossing_magnitude;
  logic [14:0] beat_sum;
  logic [11:0] peak_pair [4];
  logic [11:0] peak_quad [2];

  always_comb begin
    logic clear;
    clear = 1'b1;
    crossing_index = 3'd0;
    crossing_magnitude = 12'd0;
    beat_sum = 15'd0;
    for (int j = 0; j < 8; j++) begin
      above[j] = 17'(tap_magnitude[j]) > threshold;
      crossing[j] = clear && above[j];
      clear = clear && !above[j];
      crossing_index = crossing_index | ({3{crossing[j]}} & 3'(j));
      crossing_magnitude = crossing_magnitude | ({12{crossing[j]}} & tap_magnitude[j]);
      beat_sum = beat_sum + 15'(tap_magnitude[j]);
    end

    for (int j = 0; j < 4; j++) begin
      peak_pair[j] = (tap_magnitude[2*j] > tap_magnitude[2*j+1]) ? tap_magnitude[2*j] : tap_magnitude[2*j+1];
    end
    for (int j = 0; j < 2; j++) begin
      peak_quad[j] = (peak_pair[2*j] > peak_pair[2*j+1]) ? peak_pair[2*j] : peak_pair[2*j+1];
    end
  end

  // WINDOW HISTORY
  // Each chain keeps its last 56 taps, oldest first, cleared as its first
  // beat enters. Every beat is shifted in whole until the first crossing
  // has entered, and the history is then frozen. The window is brought to
  // entries 0 to 47 afterwards by steps of 3 and 1 taps, or by one more
  // whole-beat step when the chain has no first path.
  logic [11:0] history [2][56];
  logic [17:0] window_sum [2];          // entries 0 to 47
  logic [14:0] head_sum;                // entries 0 to 7 of the receiving chain
  logic [14:0] newest_sum;              // entries 48 to 55 of the receiving chain
  logic [2:0]  align_left [2];
  logic [1:0]  final_step;              // a whole-beat step is due
  logic [1:0]  beat_step;
  logic [1:0]  step_eight;
  logic [1:0]  step_three;
  logic [1:0]  step_one;
  logic [1:0]  history_load;
  logic [14:0] next_head;

  assign next_head = 15'(history[tap_chain][8]) + 15'(history[tap_chain][9]) + 15'(history[tap_chain][10])
                     + 15'(history[tap_chain][11]) + 15'(history[tap_chain][12]) + 15'(history[tap_chain][13])
                     + 15'(history[tap_chain][14]) + 15'(history[tap_chain][15]);

  for (genvar c = 0; c < 2; c++) begin : g_history
    logic [14:0] low_three;             // entries 0 to 2
    logic [14:0] high_three;            // entries 48 to 50
    logic [11:0] aligned [56];

    assign beat_step[c] = tap_valid && tap_chain == c && (tap_start || !found[c]);
    assign step_eight[c] = beat_step[c] || final_step[c];
    assign history_load[c] = step_eight[c] || align_left[c] != 3'd0;

    // A whole-beat step takes the new beat into entries 48 to 55 and, at
    // the chain's first beat, zeros below it.
    always_comb begin
      for (int x = 0; x < 56; x++) begin
        aligned[x] = 12'd0;
        if (x < 48) begin
          aligned[x] = aligned[x] | ({12{step_eight[c] && !(beat_step[c] && tap_start)}} & history[c][x+8]);
        end else begin
          aligned[x] = aligned[x] | ({12{step_eight[c]}} & tap_magnitude[x-48]);
        end
        if (x + 3 < 56) begin
          aligned[x] = aligned[x] | ({12{step_three[c]}} & history[c][x+3]);
        end
        if (x + 1 < 56) begin
          aligned[x] = aligned[x] | ({12{step_one[c]}} & history[c][x+1]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (history_load[c]) begin
        for (int x = 0; x < 56; x++) begin
          history[c][x] <= aligned[x];
        end
        low_three <= 15'(aligned[0]) + 15'(aligned[1]) + 15'(aligned[2]);
        high_three <= 15'(aligned[48]) + 15'(aligned[49]) + 15'(aligned[50]);
      end
    end

    logic [14:0] leaving;
    logic [14:0] entering;

    assign leaving = step_eight[c] ? head_sum : (step_three[c] ? low_three : 15'(history[c][0]));
    assign entering = step_eight[c] ? newest_sum : (step_three[c] ? high_three : 15'(history[c][48]));

    always_ff @(posedge clk) begin
      if (history_load[c]) begin
        window_sum[c] <= (beat_step[c] && tap_start) ? 18'd0 : window_sum[c] - 18'(leaving) + 18'(entering);
      end
    end

    // The step of the next cycle is decoded ahead, because it drives every
    // history entry of the chain.
    logic [2:0] next_left;

    assign next_left = beat_step[c] ? crossing_index : align_left[c] - (step_three[c] ? 3'd3 : 3'd1);

    always_ff @(posedge clk) begin
      if (rst || beat_step[c] || align_left[c] != 3'd0) begin
        align_left[c] <= rst ? 3'd0 : next_left;
        step_three[c] <= rst ? 1'b0 : next_left >= 3'd3;
        step_one[c] <= rst ? 1'b0 : next_left != 3'd0 && next_left < 3'd3;
      end
      final_step[c] <= rst ? 1'b0 : beat_step[c] && tap_group == 5'd31 && above == 8'd0;
    end

    for (genvar x = 0; x < 48; x++) begin : g_tap
      assign win[c][12*x +: 12] = history[c][x];
    end

    assign early[c] = window_sum[c];
  end

  always_ff @(posedge clk) begin
    if (beat_step != 2'd0) begin
      head_sum <= tap_start ? 15'd0 : next_head;
      newest_sum <= beat_sum;
    end
  end

  // CHAIN RESULTS
  logic        edge_valid;
  logic        edge_chain;
  logic        edge_start;
  logic        edge_last;
  logic        edge_in_range;
  logic [14:0] edge_beat_sum;
  logic [11:0] edge_quad [2];
  logic [11:0] edge_peak;
  logic [17:0] noise_sum;
  logic [17:0] noise_total;

  for (genvar c = 0; c < 2; c++) begin : g_result
    always_ff @(posedge clk) begin
      if (beat_step[c] && (tap_start || above != 8'd0)) begin
        found[c] <= above != 8'd0;
        first_path[c] <= (above != 8'd0) ? {tap_group, crossing_index} : 8'd0;
        path_mag[c] <= crossing_magnitude;
      end
    end

    always_ff @(posedge clk) begin
      if (edge_valid && edge_chain == c) begin
        peak[c] <= (edge_start || edge_peak > peak[c]) ? edge_peak : peak[c];
      end
    end

    always_ff @(posedge clk) begin
      if (edge_valid && edge_chain == c && edge_last) begin
        floor_reg[c] <= 12'(noise_total >> (3 + sb_cfg.nf_log2));
      end
    end
  end

  always_ff @(posedge clk) begin
    edge_valid <= rst ? 1'b0 : tap_valid;
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      edge_chain <= tap_chain;
      edge_start <= tap_start;
      edge_last <= tap_group == 5'd31;
      edge_in_range <= tap_in_range;
      edge_beat_sum <= beat_sum;
      edge_quad[0] <= peak_quad[0];
      edge_quad[1] <= peak_quad[1];
    end
  end

  assign edge_peak = (edge_quad[0] > edge_quad[1]) ? edge_quad[0] : edge_quad[1];
  assign noise_total = (edge_start ? 18'd0 : noise_sum) + (edge_in_range ? 18'(edge_beat_sum) : 18'd0);

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      noise_sum <= noise_total;
    end
  end

  // WINDOW READY
  // The window is final three cycles after the chain's last beat enters
  // the history. An abort in that time withholds it.
  logic [3:0] end_stage;
  logic       end_chain [4];

  always_ff @(posedge clk) begin
    end_stage[0] <= rst ? 1'b0 : tap_end && !sb_abort;
    for (int k = 1; k < 4; k++) begin
      end_stage[k] <= rst ? 1'b0 : end_stage[k-1] && !sb_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid || end_stage[2:0] != 3'd0) begin
      end_chain[0] <= tap_chain;
      for (int k = 1; k < 4; k++) begin
        end_chain[k] <= end_chain[k-1];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_ready
    always_ff @(posedge clk) begin
      win_ready[c] <= rst ? 1'b0 : end_stage[3] && end_chain[3] == c && !sb_abort;
    end
  end

  // GATE CONTROL
  assign clk_en = beat_valid || tap_valid || edge_valid || final_step != 2'd0 || align_left[0] != 3'd0
                  || align_left[1] != 3'd0 || end_stage != 4'd0 || win_ready != 2'd0;

  // WINDOW HOLD CHECK
  // From win_ready until the chain's next first beat the correlator may
  // read the window, so the history must not move.
  logic [1:0] window_held;

  // The checks start with the first reset, so that a random start state
  // before it is never judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_hold
    always_ff @(posedge clk) begin
      window_held[c] <= rst ? 1'b0 : win_ready[c] || (window_held[c] && !(chain_start && beat_chain == c));
      if (checks_armed && !rst && window_held[c]) begin
        assert (!history_load[c]);
      end
    end
  end

endmodule
