// Sidelobe correlator, sliding the sub-block's template across the window of each chain.
module dbd_corr
  import dbd_pkg::*;
#(
  parameter int CORR_LANES = 8                   // 7 to 12
) (
  input  logic              clk,
  input  logic              rst,

  // SUB-BLOCK
  input  logic              sb_start,
  input  logic [5:0]        sb_template,
  input  logic              sb_abort,

  // WINDOWS
  input  logic [1:0]        win_ready,
  input  logic [1:0][575:0] win,

  // TEMPLATE FETCH
  output logic              fetch_req,
  output logic [7:0]        fetch_addr,
  input  logic              fetch_valid,
  input  logic [31:0]       fetch_data,

  // RESULTS
  output logic [1:0]        corr_valid,
  output logic [1:0][23:0]  corr_max,
  output logic [1:0][5:0]   corr_pos,

  output logic              clk_en
);

  localparam int PASSES = (WINDOW_TAPS + CORR_LANES - 1) / CORR_LANES;
  localparam int GROUPS = (CORR_LANES + 3) / 4;
  localparam int LEAD = TEMPLATE_TAPS - 1;
  localparam int SHIFT_TAPS = CORR_LANES + LEAD;
  localparam int PADDED_TAPS = PASSES * CORR_LANES + LEAD;
  localparam logic [23:0] MOST_NEGATIVE = 24'h800000;

  // SUB-BLOCK TAG
  // The tag flips at every start, so an abort can tell the work of the sub-block
  // in reception from that of the previous one, which must complete.
  logic sb_tag;

  always_ff @(posedge clk) begin
    if (rst || sb_start) begin
      sb_tag <= rst ? 1'b0 : !sb_tag;
    end
  end

  // TEMPLATE FETCH
  logic       fetch_req_next;
  logic [7:0] fetch_addr_next;

  always_comb begin
    fetch_req_next = fetch_req && fetch_addr[1:0] != 2'd3;
    fetch_addr_next = fetch_addr + 8'd1;
    if (sb_start) begin
      fetch_req_next = 1'b1;
      fetch_addr_next = {sb_template, 2'd0};
    end
    if (sb_abort) begin
      fetch_req_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sb_start || sb_abort || fetch_req) begin
      fetch_req <= rst ? 1'b0 : fetch_req_next;
      fetch_addr <= rst ? 8'd0 : fetch_addr_next;
    end
  end

  // TEMPLATE DOUBLE BUFFER
  logic                  active_buffer;
  logic [1:0]            fill_index;
  logic                  fill_last;
  logic                  spare_full;
  logic                  spare_full_next;
  logic [31:0]           template_words [8];  // buffer, word
  logic                  start_chain0;
  logic                  start_chain1;

  assign fill_last = fetch_valid && fill_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || sb_start || fetch_valid) begin
      fill_index <= rst || sb_start ? 2'd0 : fill_index + 2'd1;
    end
  end

  always_comb begin
    spare_full_next = spare_full || fill_last;
    if (sb_start || sb_abort || start_chain0) begin
      spare_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    spare_full <= rst ? 1'b0 : spare_full_next;
  end

  always_ff @(posedge clk) begin
    if (rst || start_chain0) begin
      active_buffer <= rst ? 1'b0 : !active_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      template_words[{!active_buffer, fill_index}] <= fetch_data;
    end
  end

  // CHAIN REQUESTS
  logic win0_seen;
  logic win1_seen;
  logic chain1_armed;
  logic armed_tag;
  logic win0_now;
  logic win1_now;

  assign win0_now = win0_seen || win_ready[0];
  assign win1_now = win1_seen || win_ready[1];

  always_ff @(posedge clk) begin
    win0_seen <= rst ? 1'b0 : win0_now && !start_chain0 && !sb_start && !sb_abort;
    win1_seen <= rst ? 1'b0 : win1_now && !start_chain1;
  end

  always_ff @(posedge clk) begin
    if (rst || start_chain0 || start_chain1 || sb_abort) begin
      chain1_armed <= rst ? 1'b0 : start_chain0 || (chain1_armed && !start_chain1 && !(sb_abort && armed_tag == sb_tag));
    end
  end

  always_ff @(posedge clk) begin
    if (start_chain0) begin
      armed_tag <= sb_tag;
    end
  end

  // SEQUENCER
  logic       run_active;
  logic       run_chain;
  logic [2:0] run_pass;
  logic [2:0] run_step;
  logic [5:0] run_base;                          // first position of the pass
  logic       run_tag;
  logic       run_pass_end;
  logic       run_chain_end;
  logic       run_free;
  logic       run_kill;

  assign run_pass_end = run_step == 3'd7;
  assign run_chain_end = run_active && run_pass_end && run_pass == 3'(PASSES - 1);
  assign run_free = !run_active || run_chain_end;
  assign run_kill = sb_abort && run_tag == sb_tag;

  // Chain 1 of the older sub-block goes first. Chain 0 needs the template in the
  // spare buffer, and its start swaps the buffers.
  assign start_chain1 = run_free && chain1_armed && win1_now && !(sb_abort && armed_tag == sb_tag);
  assign start_chain0 = run_free && !start_chain1 && spare_full && win0_now && !sb_abort;

  logic       run_update;
  logic       run_active_next;
  logic [2:0] run_pass_next;
  logic [2:0] run_step_next;
  logic [5:0] run_base_next;

  always_comb begin
    run_update = run_active || start_chain0 || start_chain1;
    run_active_next = !run_chain_end && !run_kill;
    run_pass_next = run_pass_end ? run_pass + 3'd1 : run_pass;
    run_step_next = run_step + 3'd1;
    run_base_next = run_pass_end ? run_base + 6'(CORR_LANES) : run_base;
    if (start_chain0 || start_chain1) begin
      run_active_next = 1'b1;
      run_pass_next = 3'd0;
      run_step_next = 3'd0;
      run_base_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_update) begin
      run_active <= rst ? 1'b0 : run_active_next;
      run_pass <= rst ? 3'd0 : run_pass_next;
      run_step <= rst ? 3'd0 : run_step_next;
      run_base <= rst ? 6'd0 : run_base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_chain0 || start_chain1) begin
      run_chain <= start_chain1;
      run_tag <= start_chain1 ? armed_tag : sb_tag;
    end
  end

  // WINDOW SHIFT REGISTER
  // Each pass loads the taps from W[base - 15] on, with zeros outside the window,
  // and every step moves them down by two. Lane l reads entries l and l + 1.
  logic [575:0]                 window_chain;
  logic [12*PADDED_TAPS-1:0]    window_padded;
  logic [12*SHIFT_TAPS-1:0]     window_load;
  logic [SHIFT_TAPS-1:0][11:0]  window_shift;

  assign window_chain = run_chain ? win[1] : win[0];

  always_comb begin
    window_padded = '0;
    window_padded[12*LEAD +: 12*WINDOW_TAPS] = window_chain;
  end

  always_comb begin
    window_load = '0;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (run_pass == 3'(pass)) begin
        window_load = window_padded[12 * pass * CORR_LANES +: 12 * SHIFT_TAPS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_active) begin
      window_shift <= run_step == 3'd0 ? window_load : {24'd0, window_shift[SHIFT_TAPS-1:2]};
    end
  end

  // WEIGHT BROADCAST
  logic        broadcast_valid;
  logic        broadcast_first;
  logic [15:0] broadcast_weights;                // {w[2s+1], w[2s]}
  logic [31:0] broadcast_word;

  assign broadcast_word = template_words[{active_buffer, run_step[2:1]}];

  always_ff @(posedge clk) begin
    broadcast_valid <= rst ? 1'b0 : run_active;
  end

  always_ff @(posedge clk) begin
    if (run_active) begin
      broadcast_first <= run_step == 3'd0;
      broadcast_weights <= run_step[0] ? broadcast_word[31:16] : broadcast_word[15:0];
    end
  end

  // GROUP WEIGHTS
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0][15:0] group_weights;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_valid[g] <= rst ? 1'b0 : broadcast_valid;
    end

    always_ff @(posedge clk) begin
      if (broadcast_valid) begin
        group_first[g] <= broadcast_first;
        group_weights[g] <= broadcast_weights;
      end
    end
  end

  // LANES
  logic [CORR_LANES-1:0][23:0] lane_sum;

  for (genvar l = 0; l < CORR_LANES; l++) begin : g_lane
    dbd_corr_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .tap_load    (broadcast_valid),
      .tap_even    (window_shift[l]),
      .tap_odd     (window_shift[l+1]),
      .weight_valid(group_valid[l/4]),
      .weight_first(group_first[l/4]),
      .weight_even (group_weights[l/4][7:0]),
      .weight_odd  (group_weights[l/4][15:8]),
      .sum         (lane_sum[l])
    );
  end

  // PASS MARKER
  // A marker leaves with the last step of a pass and meets the final lane sums
  // five cycles later. Passes are eight cycles apart, so one register holds it.
  typedef struct packed {
    logic       chain;
    logic       first_pass;
    logic       last_pass;
    logic       tag;
    logic [5:0] base;
  } marker_t;

  logic       marker_create;
  logic [4:0] marker_delay;
  marker_t    marker;

  assign marker_create = run_active && run_pass_end && !run_kill;

  always_ff @(posedge clk) begin
    if (rst || marker_create || marker_delay != 5'd0) begin
      marker_delay <= rst || (sb_abort && marker.tag == sb_tag) ? 5'd0 : {marker_delay[3:0], marker_create};
    end
  end

  always_ff @(posedge clk) begin
    if (marker_create) begin
      marker.chain <= run_chain;
      marker.first_pass <= run_pass == 3'd0;
      marker.last_pass <= run_pass == 3'(PASSES - 1);
      marker.tag <= run_tag;
      marker.base <= run_base;
    end
  end

  // MAXIMUM OVER LANES
  // Four candidates are compared pairwise in parallel, and ties keep the lower
  // lane. Lanes past position 47 carry the most negative value, which never
  // wins a strict compare.
  typedef struct packed {
    logic [23:0] value;
    logic [3:0]  lane;
  } candidate_t;

  function automatic candidate_t best_of_four(candidate_t first, candidate_t second, candidate_t third, candidate_t fourth);
    logic       second_first;
    logic       third_first;
    logic       fourth_first;
    logic       third_second;
    logic       fourth_second;
    logic       fourth_third;
    candidate_t best;
    second_first = $signed(second.value) > $signed(first.value);
    third_first = $signed(third.value) > $signed(first.value);
    fourth_first = $signed(fourth.value) > $signed(first.value);
    third_second = $signed(third.value) > $signed(second.value);
    fourth_second = $signed(fourth.value) > $signed(second.value);
    fourth_third = $signed(fourth.value) > $signed(third.value);
    best = '0;
    if (!second_first && !third_first && !fourth_first) begin
      best = best | first;
    end
    if (second_first && !third_second && !fourth_second) begin
      best = best | second;
    end
    if (third_first && third_second && !fourth_third) begin
      best = best | third;
    end
    if (fourth_first && fourth_second && fourth_third) begin
      best = best | fourth;
    end
    return best;
  endfunction

  candidate_t [4*GROUPS-1:0] lane_candidate;
  candidate_t [3:0]          group_candidate;
  candidate_t [GROUPS-1:0]   group_best;
  candidate_t                pass_best;
  logic                      group_best_valid;
  logic                      pass_best_valid;
  marker_t                   group_best_marker;
  marker_t                   pass_best_marker;

  for (genvar l = 0; l < 4 * GROUPS; l++) begin : g_candidate
    if (l < CORR_LANES) begin : g_used
      assign lane_candidate[l] = {7'(marker.base) + 7'(l) < 7'(WINDOW_TAPS) ? lane_sum[l] : MOST_NEGATIVE, 4'(l)};
    end else begin : g_unused
      assign lane_candidate[l] = {MOST_NEGATIVE, 4'(l)};
    end
  end

  always_ff @(posedge clk) begin
    group_best_valid <= rst ? 1'b0 : marker_delay[4] && !(sb_abort && marker.tag == sb_tag);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_best
    always_ff @(posedge clk) begin
      if (marker_delay[4]) begin
        group_best[g] <= best_of_four(lane_candidate[4*g], lane_candidate[4*g+1], lane_candidate[4*g+2], lane_candidate[4*g+3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker_delay[4]) begin
      group_best_marker <= marker;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group_candidate
    if (g < GROUPS) begin : g_used
      assign group_candidate[g] = group_best[g];
    end else begin : g_unused
      assign group_candidate[g] = {MOST_NEGATIVE, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    pass_best_valid <= rst ? 1'b0 : group_best_valid && !(sb_abort && group_best_marker.tag == sb_tag);
  end

  always_ff @(posedge clk) begin
    if (group_best_valid) begin
      pass_best <= best_of_four(group_candidate[0], group_candidate[1], group_candidate[2], group_candidate[3]);
      pass_best_marker <= group_best_marker;
    end
  end

  // MAXIMUM OVER PASSES
  // Later passes hold higher positions, so only a strictly larger sum moves the
  // position. The last pass writes the chain's result directly.
  logic signed [23:0] running_max;
  logic [5:0]         running_position;
  logic [5:0]         pass_position;
  logic               pass_higher;
  logic               pass_result;

  assign pass_position = pass_best_marker.base + 6'(pass_best.lane);
  assign pass_higher = $signed(pass_best.value) > running_max;
  assign pass_result = pass_best_valid && pass_best_marker.last_pass && !(sb_abort && pass_best_marker.tag == sb_tag);

  always_ff @(posedge clk) begin
    if (pass_best_valid && (pass_best_marker.first_pass || pass_higher)) begin
      running_max <= pass_best.value;
      running_position <= pass_position;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_result && !pass_best_marker.chain) begin
      corr_max[0] <= pass_higher ? pass_best.value : running_max;
      corr_pos[0] <= pass_higher ? pass_position : running_position;
    end
    if (pass_result && pass_best_marker.chain) begin
      corr_max[1] <= pass_higher ? pass_best.value : running_max;
      corr_pos[1] <= pass_higher ? pass_position : running_position;
    end
  end

  always_ff @(posedge clk) begin
    corr_valid[0] <= rst ? 1'b0 : pass_result && !pass_best_marker.chain;
    corr_valid[1] <= rst ? 1'b0 : pass_result && pass_best_marker.chain;
  end

  // CLOCK ENABLE
  logic busy;

  // The marker keeps the clock until the last step has left the lanes. A chain
  // killed by an abort may leave steps in the lanes while the clock is off, and
  // they drain before the next chain's first step reaches the accumulators.
  assign busy = fetch_req || run_active || marker_delay != 5'd0 || group_best_valid || pass_best_valid
             || corr_valid != 2'd0;
  assign clk_en = sb_start || sb_abort || win_ready != 2'd0 || fetch_valid || start_chain0 || start_chain1 || busy;

  // CHECKS
  // The checks start with the first reset, so that a random start state
  // before it is never judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // A window that arrives before the last one of its chain was taken means
  // starts closer than the sub-block spacing.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && win_ready[0]) begin
      assert (!win0_seen);
    end
    if (checks_armed && !rst && win_ready[1]) begin
      assert (!win1_seen);
    end
  end

endmodule
