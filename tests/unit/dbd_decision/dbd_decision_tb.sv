// Unit testbench of the decision unit against the test formulas of the specification.
module dbd_decision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbd_pkg::*;

  localparam int MAX_BLOCKS = 65800;
  localparam int RESET_BLOCK = 700;

  // CLOCK AND GATE
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  initial begin
    forever begin
      #0.4705;
      clk = 1'b1;
      cycle++;
      #0.4705;
      clk = 1'b0;
    end
  end

  logic              sb_start = 1'b0;
  logic [10:0]       sb_seq = 11'd0;
  logic              sb_seg_first = 1'b0;
  logic              sb_seg_last = 1'b0;
  logic [11:0]       sb_count = 12'd0;
  logic              sb_stream_err = 1'b0;
  logic              sb_seg_valid = 1'b0;
  logic              sb_abort = 1'b0;
  cfg_t              sb_cfg;
  logic              beat_last = 1'b0;
  logic [1:0]        win_ready = 2'd0;
  logic [1:0]        pp_found;
  logic [1:0][7:0]   pp_first_path;
  logic [1:0][11:0]  pp_path_mag;
  logic [1:0][17:0]  pp_early;
  logic [1:0][11:0]  pp_peak;
  logic [1:0]        corr_valid = 2'd0;
  logic [1:0][23:0]  corr_max;
  logic [1:0][5:0]   corr_pos;
  logic              lanes_busy = 1'b0;
  logic [7:0]        rb_req;
  logic [5:0]        rb_addr;
  logic [7:0]        rb_valid = 8'd0;
  logic [7:0][63:0]  rb_data;
  logic              log_wr;
  logic [6:0]        log_addr;
  logic [63:0]       log_data;
  logic              log_clear = 1'b0;
  logic [6:0]        log_wptr;
  logic [15:0]       log_ovf;
  logic              log_wrapped;
  logic              vrd_valid;
  logic [31:0]       vrd_data;
  logic              vrd_seg_valid;
  logic [31:0]       vrd_seg_data;
  logic              clk_en;
  logic              gated_clk;

  ICGx1_ASAP7_75t_L u_gate (
    .CLK (clk),
    .ENA (clk_en | rst),
    .SE  (1'b0),
    .GCLK(gated_clk)
  );

  dbd_decision dut (
    .clk          (gated_clk),
    .rst          (rst),
    .sb_start     (sb_start),
    .sb_seq       (sb_seq),
    .sb_seg_first (sb_seg_first),
    .sb_seg_last  (sb_seg_last),
    .sb_count     (sb_count),
    .sb_stream_err(sb_stream_err),
    .sb_seg_valid (sb_seg_valid),
    .sb_abort     (sb_abort),
    .sb_cfg       (sb_cfg),
    .beat_last    (beat_last),
    .win_ready    (win_ready),
    .pp_found     (pp_found),
    .pp_first_path(pp_first_path),
    .pp_path_mag  (pp_path_mag),
    .pp_early     (pp_early),
    .pp_peak      (pp_peak),
    .corr_valid   (corr_valid),
    .corr_max     (corr_max),
    .corr_pos     (corr_pos),
    .lanes_busy   (lanes_busy),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .log_wr       (log_wr),
    .log_addr     (log_addr),
    .log_data     (log_data),
    .log_clear    (log_clear),
    .log_wptr     (log_wptr),
    .log_ovf      (log_ovf),
    .log_wrapped  (log_wrapped),
    .vrd_valid    (vrd_valid),
    .vrd_data     (vrd_data),
    .vrd_seg_valid(vrd_seg_valid),
    .vrd_seg_data (vrd_seg_data),
    .clk_en       (clk_en)
  );

  // SUB-BLOCK PLAN
  int block_count = 0;
  int block_start [MAX_BLOCKS];
  int block_abort [MAX_BLOCKS];                  // offset of the abort, or -1
  bit block_dropped [MAX_BLOCKS];                // lost to the core reset
  int block_seq [MAX_BLOCKS];
  int block_seg_first [MAX_BLOCKS];
  int block_seg_last [MAX_BLOCKS];
  int block_number [MAX_BLOCKS];                 // N
  int block_stream_err [MAX_BLOCKS];
  int block_seg_valid [MAX_BLOCKS];
  int block_config [MAX_BLOCKS][10];
  int block_found [MAX_BLOCKS][2];
  int block_first_path [MAX_BLOCKS][2];
  int block_path [MAX_BLOCKS][2];
  int block_early [MAX_BLOCKS][2];
  int block_peak [MAX_BLOCKS][2];
  int block_energy [MAX_BLOCKS][2];
  int block_i [MAX_BLOCKS][2];
  int block_q [MAX_BLOCKS][2];
  int block_cmax [MAX_BLOCKS][2];
  int block_window_delay [MAX_BLOCKS];
  int block_busy_tail [MAX_BLOCKS];
  int block_corr_0 [MAX_BLOCKS];
  int block_corr_1 [MAX_BLOCKS];

  // configuration fields in block_config
  localparam int LOG_FLAGGED_ONLY = 0;
  localparam int EN_EE = 1;
  localparam int EN_SL = 2;
  localparam int EN_COH = 3;
  localparam int EN_SEG = 4;
  localparam int EE_RATIO = 5;
  localparam int SL_RATIO = 6;
  localparam int COH_THR = 7;
  localparam int SEG_EE_RATIO = 8;
  localparam int SEG_FLAG_MIN = 9;

  // threshold cases placed exactly on or one unit beside a compare
  int focus_ee = 0;
  int focus_sl = 0;
  int focus_coh = 0;
  int focus_seg = 0;
  int seg_ee_set = 0;
  int seg_ee_clear = 0;

  // GOLDEN MODEL
  longint expected_verdict [$];
  longint expected_seg_valid [$];
  longint expected_seg [$];
  longint expected_log [$];
  longint expected_record [$];
  longint sum_early = 0;
  longint sum_path = 0;
  int     flagged = 0;
  int     restart_carry = 0;

  task automatic decide(input int b);
    longint ee [2];
    longint sl [2];
    longint coh [2];
    longint square;
    longint attack;
    longint verdict;
    longint seg;
    longint seg_ee;
    longint seg_count;
    longint record;
    int     restart;
    for (int c = 0; c < 2; c++) begin
      ee[c] = block_found[b][c] && longint'(block_early[b][c]) * 64 > longint'(block_config[b][EE_RATIO]) * block_path[b][c];
      sl[c] = block_found[b][c] && block_cmax[b][c] > 0
              && longint'(block_cmax[b][c]) * 64 > longint'(block_config[b][SL_RATIO]) * block_early[b][c];
      square = longint'(block_i[b][c]) * block_i[b][c] + longint'(block_q[b][c]) * block_q[b][c];
      coh[c] = block_found[b][c]
               && square * 256 < longint'(block_config[b][COH_THR]) * block_number[b] * block_energy[b][c];
      ee[c] = ee[c] & block_config[b][EN_EE];
      sl[c] = sl[c] & block_config[b][EN_SL];
      coh[c] = coh[c] & block_config[b][EN_COH];
    end
    attack = ee[0] | ee[1] | sl[0] | sl[1] | coh[0] | coh[1];
    restart = block_seg_first[b] || restart_carry;
    restart_carry = 0;
    if (restart) begin
      sum_early = 0;
      sum_path = 0;
      flagged = 0;
    end
    for (int c = 0; c < 2; c++) begin
      if (block_found[b][c]) begin
        sum_early = (sum_early + block_early[b][c]) % (longint'(1) << 30);
        sum_path = (sum_path + block_path[b][c]) % (longint'(1) << 24);
      end
    end
    if (attack && flagged < 4095) begin
      flagged++;
    end
    verdict = attack << 31 | longint'(block_stream_err[b]) << 30 | longint'(block_seg_valid[b]) << 29
            | longint'(block_seg_first[b]) << 28 | longint'(block_seg_last[b]) << 27
            | longint'(!block_found[b][1]) << 26 | longint'(!block_found[b][0]) << 25
            | ee[1] << 24 | ee[0] << 23 | sl[1] << 22 | sl[0] << 21 | coh[1] << 20 | coh[0] << 19
            | longint'(block_found[b][0] ? block_first_path[b][0] : 0) << 11 | block_seq[b];
    seg_ee = block_config[b][EN_SEG] && sum_early * 64 > longint'(block_config[b][SEG_EE_RATIO]) * sum_path;
    seg_count = block_config[b][SEG_FLAG_MIN] != 0 && flagged >= block_config[b][SEG_FLAG_MIN];
    seg = (seg_ee | seg_count) << 31 | longint'(block_seg_valid[b]) << 30 | seg_ee << 29 | seg_count << 28
        | longint'(flagged) << 16 | longint'(block_number[b]) << 4;
    record = verdict << 32 | longint'(block_found[b][1] ? block_first_path[b][1] : 0) << 24
           | longint'(block_peak[b][0]) << 12 | block_peak[b][1];
    expected_verdict.push_back(verdict);
    expected_seg_valid.push_back(block_seg_last[b]);
    expected_seg.push_back(seg);
    expected_log.push_back(!block_config[b][LOG_FLAGGED_ONLY] || attack || block_stream_err[b]);
    expected_record.push_back(record);
    if (block_seg_last[b] && seg_ee) begin
      seg_ee_set++;
    end
    if (block_seg_last[b] && !seg_ee) begin
      seg_ee_clear++;
    end
  endtask

  // SCENARIO
  string test = "random";
  bit    fast = 1'b0;
  int    segment_left = 0;
  int    segment_index = 0;

  function automatic int pick(input int low, input int high);
    return $urandom_range(high, low);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  task automatic plan_block(input int b, input int long_segment);
    int     delta;
    int     focus;
    int     ratio;
    bit     done;
    longint square;
    longint energy;
    block_abort[b] = !fast && b > 3 && pick(0, 9) == 0 ? pick(1, 62) : -1;
    block_dropped[b] = 1'b0;
    if (segment_left == 0) begin
      segment_left = long_segment > 0 ? long_segment : (pick(0, 19) == 0 ? pick(20, 200) : pick(1, 6));
      segment_index = 0;
    end
    block_seg_first[b] = segment_index == 0;
    segment_index++;
    segment_left--;
    block_seg_last[b] = segment_left == 0;
    block_seq[b] = (segment_index - 1) % 2048;
    block_number[b] = segment_index > 4095 ? 4095 : segment_index;
    block_stream_err[b] = pick(0, 7) == 0;
    block_seg_valid[b] = pick(0, 5) != 0;
    block_config[b][LOG_FLAGGED_ONLY] = pick(0, 3) == 0;
    block_config[b][EN_EE] = pick(0, 7) != 0;
    block_config[b][EN_SL] = pick(0, 7) != 0;
    block_config[b][EN_COH] = pick(0, 7) != 0;
    block_config[b][EN_SEG] = pick(0, 7) != 0;
    block_config[b][EE_RATIO] = pick(0, 3) == 0 ? 256 : pick(0, 65535);
    block_config[b][SL_RATIO] = pick(0, 3) == 0 ? 512 : pick(0, 65535);
    block_config[b][COH_THR] = pick(0, 3) == 0 ? 128 : pick(0, 255);
    block_config[b][SEG_EE_RATIO] = pick(0, 3) == 0 ? 128 : pick(0, 65535);
    block_config[b][SEG_FLAG_MIN] = pick(0, 3) == 0 ? 0 : pick(0, 6);
    for (int c = 0; c < 2; c++) begin
      block_found[b][c] = pick(0, 7) != 0;
      block_first_path[b][c] = pick(0, 255);
      block_path[b][c] = pick(0, 3) == 0 ? 4095 : pick(0, 4095);
      block_early[b][c] = pick(0, 3) == 0 ? 262143 : pick(0, 262143);
      block_peak[b][c] = pick(0, 4095);
      block_energy[b][c] = pick(0, 3) == 0 ? 1048575 : pick(0, 1048575);
      block_i[b][c] = pick(0, 3) == 0 ? -8192 : pick(0, 16383) - 8192;
      block_q[b][c] = pick(0, 3) == 0 ? 8191 : pick(0, 16383) - 8192;
      block_cmax[b][c] = pick(0, 2) == 0 ? (pick(0, 1) == 0 ? -8388608 : 8388607) : pick(0, 16777215) - 8388608;
    end
    if (block_found[b][0] && block_found[b][1] && pick(0, 1) == 0) begin
      block_first_path[b][1] = block_first_path[b][0];
    end

    // one compare per sub-block at its threshold, exactly or one unit either side
    focus = pick(0, 9);
    for (int c = 0; c < 2; c++) begin
      delta = pick(0, 2) - 1;
      if (focus == 3 * c) begin
        block_path[b][c] = pick(1, 4095);
        ratio = pick(0, clamp(262142 / block_path[b][c], 0, 1023));
        block_config[b][EE_RATIO] = 64 * ratio;
        block_early[b][c] = clamp(ratio * block_path[b][c] + delta, 0, 262143);
        focus_ee++;
      end
      if (focus == 3 * c + 1) begin
        block_early[b][c] = pick(1, 262143);
        ratio = pick(0, clamp(8388606 / block_early[b][c], 0, 1023));
        block_config[b][SL_RATIO] = 64 * ratio;
        block_cmax[b][c] = ratio * block_early[b][c] + delta;
        focus_sl++;
      end
      if (focus == 3 * c + 2) begin
        done = 1'b0;
        for (int attempt = 0; attempt < 50 && !done; attempt++) begin
          block_i[b][c] = pick(0, 4095) - 2048;
          block_q[b][c] = pick(0, 4095) - 2048;
          square = longint'(block_i[b][c]) * block_i[b][c] + longint'(block_q[b][c]) * block_q[b][c];
          for (int threshold = 255; threshold > 0 && !done; threshold--) begin
            energy = square * 256 / (longint'(threshold) * block_number[b]);
            if (square * 256 % (longint'(threshold) * block_number[b]) == 0 && energy + delta >= 0 && energy + 1 <= 1048575) begin
              block_config[b][COH_THR] = threshold;
              block_energy[b][c] = int'(energy + delta);
              done = 1'b1;
            end
          end
        end
        if (done) begin
          focus_coh++;
        end
      end
    end

    block_window_delay[b] = fast ? pick(1, 3) : pick(1, 6);
    block_busy_tail[b] = fast ? pick(1, 4) : pick(1, 10);
    if (fast) begin
      block_corr_0[b] = pick(1, 5);
      block_corr_1[b] = pick(block_corr_0[b] + 1, 12);
    end else if (pick(0, 2) == 0) begin
      block_corr_0[b] = pick(8, 14);
      block_corr_1[b] = block_corr_0[b] + 32;
    end else begin
      block_corr_0[b] = pick(8, 40);
      block_corr_1[b] = pick(block_corr_0[b] + 16, 100);
    end
  endtask

  // Moves the segment's early-energy compare of its last sub-block onto its threshold.
  task automatic place_segment(input int b);
    longint early_sum;
    longint path_sum;
    longint others;
    longint ratio;
    longint early;
    int     delta;
    early_sum = block_seg_first[b] || restart_carry ? 0 : sum_early;
    path_sum = block_seg_first[b] || restart_carry ? 0 : sum_path;
    block_found[b][0] = 1;
    for (int c = 0; c < 2; c++) begin
      if (block_found[b][c]) begin
        early_sum += block_early[b][c];
        path_sum += block_path[b][c];
      end
    end
    others = early_sum - block_early[b][0];
    if (path_sum == 0 || early_sum >= longint'(1) << 30 || path_sum >= longint'(1) << 24) begin
      return;
    end
    delta = pick(0, 2) - 1;
    ratio = (others + path_sum) / path_sum;
    early = ratio * path_sum + delta - others;
    if (ratio <= 1023 && early >= 0 && early <= 262143) begin
      block_early[b][0] = int'(early);
      block_config[b][SEG_EE_RATIO] = int'(64 * ratio);
      block_config[b][EN_SEG] = 1;
      focus_seg++;
    end
  endtask

  // BANKS
  logic [63:0] bank [8][64];
  int          corr_1_cycle = 0;

  // STIMULUS
  // Drives the events of sub-block b at the given cycle of its own frame. The
  // fields after sb_start, the pre-path results and corr_max follow the holding
  // rules of the units that produce them, with noise outside those intervals.
  task automatic drive(input int b, input int offset);
    int last;
    last = 63;
    if (offset < 0 || block_dropped[b]) begin
      return;
    end
    if (offset == 0) begin
      sb_start = 1'b1;
      sb_seq = 11'(block_seq[b]);
      sb_seg_first = block_seg_first[b][0];
      sb_seg_last = block_seg_last[b][0];
      sb_count = 12'(block_number[b]);
      sb_stream_err = block_stream_err[b][0];
      sb_seg_valid = 1'($urandom);
      sb_cfg = cfg_t'({$urandom, $urandom, $urandom, $urandom});
      sb_cfg.log_flagged_only = block_config[b][LOG_FLAGGED_ONLY][0];
      sb_cfg.en_ee = block_config[b][EN_EE][0];
      sb_cfg.en_sl = block_config[b][EN_SL][0];
      sb_cfg.en_coh = block_config[b][EN_COH][0];
      sb_cfg.en_seg = block_config[b][EN_SEG][0];
      sb_cfg.ee_ratio = 16'(block_config[b][EE_RATIO]);
      sb_cfg.sl_ratio = 16'(block_config[b][SL_RATIO]);
      sb_cfg.coh_thr = 8'(block_config[b][COH_THR]);
      sb_cfg.seg_ee_ratio = 16'(block_config[b][SEG_EE_RATIO]);
      sb_cfg.seg_flag_min = 12'(block_config[b][SEG_FLAG_MIN]);
      lanes_busy = 1'b1;
    end
    if (block_abort[b] >= 0 && offset >= block_abort[b]) begin
      sb_abort = offset == block_abort[b];
      if (offset == block_abort[b] + 3) begin
        lanes_busy = 1'b0;
      end
      return;
    end
    if (offset < 33) begin
      pp_found[0] = 1'($urandom);
      pp_first_path[0] = 8'($urandom);
      pp_path_mag[0] = 12'($urandom);
      pp_early[0] = 18'($urandom);
      pp_peak[0] = 12'($urandom);
    end
    if (offset == 33) begin
      win_ready[0] = 1'b1;
      pp_found[0] = block_found[b][0][0];
      pp_first_path[0] = 8'(block_first_path[b][0]);
      pp_path_mag[0] = 12'(block_path[b][0]);
      pp_early[0] = 18'(block_early[b][0]);
      pp_peak[0] = 12'(block_peak[b][0]);
    end
    if (offset >= 32 && offset < last + block_window_delay[b]) begin
      pp_found[1] = 1'($urandom);
      pp_first_path[1] = 8'($urandom);
      pp_path_mag[1] = 12'($urandom);
      pp_early[1] = 18'($urandom);
      pp_peak[1] = 12'($urandom);
    end
    if (offset == last) begin
      beat_last = 1'b1;
      sb_seg_valid = block_seg_valid[b][0];
      for (int c = 0; c < 2; c++) begin
        if (block_found[b][c]) begin
          bank[block_first_path[b][c] % 8][32 * c + block_first_path[b][c] / 8] =
            {12'($urandom), 4'($urandom), 20'(block_energy[b][c]), 14'(block_i[b][c]), 14'(block_q[b][c])};
        end
      end
    end
    if (offset == last + block_busy_tail[b]) begin
      lanes_busy = 1'b0;
    end
    if (offset == last + block_window_delay[b]) begin
      win_ready[1] = 1'b1;
      pp_found[1] = block_found[b][1][0];
      pp_first_path[1] = 8'(block_first_path[b][1]);
      pp_path_mag[1] = 12'(block_path[b][1]);
      pp_early[1] = 18'(block_early[b][1]);
      pp_peak[1] = 12'(block_peak[b][1]);
    end
    if (offset == last + block_corr_0[b]) begin
      corr_valid[0] = 1'b1;
      corr_max[0] = 24'(block_cmax[b][0]);
      corr_pos[0] = 6'(pick(0, 47));
    end
    if (offset == last + block_corr_1[b]) begin
      corr_valid[1] = 1'b1;
      corr_max[1] = 24'(block_cmax[b][1]);
      corr_pos[1] = 6'(pick(0, 47));
      corr_1_cycle = cycle;
    end
  endtask

  // READ-BACK
  // The lanes answer a request two or three cycles later, and the data of
  // every other lane is noise.
  int          read_latency = 2;
  logic [7:0]  request_delay [4];
  logic [5:0]  address_delay [4];
  logic        lanes_busy_sampled = 1'b0;
  int          errors = 0;

  always @(posedge clk) begin
    lanes_busy_sampled <= lanes_busy;
  end

  always @(negedge clk) begin
    if (rb_req != 8'd0) begin
      if ((rb_req & (rb_req - 8'd1)) != 8'd0) begin
        $display("ERROR cycle %0d: rb_req %b is not one-hot", cycle, rb_req);
        errors++;
      end
      if (lanes_busy_sampled) begin
        $display("ERROR cycle %0d: read-back requested while the lanes were busy", cycle);
        errors++;
      end
    end
    for (int i = 3; i > 0; i--) begin
      request_delay[i] = request_delay[i-1];
      address_delay[i] = address_delay[i-1];
    end
    request_delay[0] = rb_req;
    address_delay[0] = rb_addr;
    rb_valid = rst ? 8'd0 : request_delay[read_latency];
    for (int lane = 0; lane < 8; lane++) begin
      rb_data[lane] = rb_valid[lane] ? bank[lane][address_delay[read_latency]] : {$urandom, $urandom};
    end
  end

  // MONITOR
  int          log_pointer = 0;
  int          log_wrapped_expected = 0;
  int          log_overflow = 0;
  int          verdicts = 0;
  int          segment_verdicts = 0;
  int          log_writes = 0;
  int          worst_latency = 0;
  int          clear_rate = 30000;
  logic [31:0] held_verdict = 32'd0;
  logic [31:0] held_segment = 32'd0;
  logic        rst_before = 1'b1;

  task automatic check_verdict();
    longint verdict;
    longint seg_valid;
    longint seg;
    longint logged;
    longint record;
    if (expected_verdict.size() == 0) begin
      $display("ERROR cycle %0d: unexpected verdict %08h", cycle, vrd_data);
      errors++;
      return;
    end
    verdict = expected_verdict.pop_front();
    seg_valid = expected_seg_valid.pop_front();
    seg = expected_seg.pop_front();
    logged = expected_log.pop_front();
    record = expected_record.pop_front();
    verdicts++;
    if (vrd_data != 32'(verdict) || vrd_seg_valid != seg_valid[0] || (seg_valid != 0 && vrd_seg_data != 32'(seg))) begin
      $display("ERROR cycle %0d: verdict %08h, segment %0d %08h, expected %08h, %0d %08h", cycle, vrd_data, vrd_seg_valid,
               vrd_seg_data, 32'(verdict), seg_valid, 32'(seg));
      errors++;
    end
    if (log_wr != logged[0] || (logged != 0 && (log_data != 64'(record) || log_addr != 7'(log_pointer)))) begin
      $display("ERROR cycle %0d: log %0d %016h at %0d, expected %0d %016h at %0d", cycle, log_wr, log_data, log_addr,
               logged, 64'(record), log_pointer);
      errors++;
    end
    if (seg_valid != 0) begin
      segment_verdicts++;
    end
    if (cycle - corr_1_cycle > worst_latency) begin
      worst_latency = cycle - corr_1_cycle;
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      if (log_wptr != 7'(log_pointer) || log_wrapped != log_wrapped_expected[0] || log_ovf != 16'(log_overflow)) begin
        $display("ERROR cycle %0d: log pointer %0d, wrapped %0d, overflow %0d, expected %0d, %0d, %0d", cycle, log_wptr,
                 log_wrapped, log_ovf, log_pointer, log_wrapped_expected, log_overflow);
        errors++;
      end
      if ((^{vrd_valid, vrd_seg_valid, log_wr, rb_req, clk_en, vrd_data, vrd_seg_data}) === 1'bx) begin
        $display("ERROR cycle %0d: unknown output", cycle);
        errors++;
      end
      if (!vrd_valid && vrd_data != held_verdict || !vrd_seg_valid && vrd_seg_data != held_segment) begin
        $display("ERROR cycle %0d: verdict data moved without its valid", cycle);
        errors++;
      end
      if (vrd_seg_valid && !vrd_valid || log_wr && !vrd_valid) begin
        $display("ERROR cycle %0d: segment verdict or log write without a verdict", cycle);
        errors++;
      end
      if (vrd_valid) begin
        check_verdict();
      end
      if (log_wr) begin
        log_writes++;
        if (log_wrapped_expected && log_overflow < 65535) begin
          log_overflow++;
        end
        if (log_pointer == 127) begin
          log_wrapped_expected = 1;
        end
        log_pointer = (log_pointer + 1) % 128;
      end
      held_verdict = vrd_data;
      held_segment = vrd_seg_data;
    end else begin
      if (rst_before && (vrd_valid || vrd_seg_valid || log_wr || vrd_data != 32'd0 || vrd_seg_data != 32'd0)) begin
        $display("ERROR cycle %0d: verdict outputs not 0 in reset", cycle);
        errors++;
      end
      held_verdict = 32'd0;
      held_segment = 32'd0;
      log_pointer = 0;
      log_wrapped_expected = 0;
      log_overflow = 0;
    end
    rst_before = rst;

    // the memory port clears the log in a cycle without a log write
    log_clear = 1'b0;
    if (!rst && !log_wr && clear_rate > 0 && pick(0, clear_rate) == 0) begin
      log_clear = 1'b1;
      log_pointer = 0;
      log_wrapped_expected = 0;
      log_overflow = 0;
    end
  end

  // RUN
  initial begin
    int long_segment;
    int start;
    int reset_cycle;
    int current;
    int end_cycle;

    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    block_count = 1500;
    long_segment = 0;
    if (test == "saturate") begin
      fast = 1'b1;
      block_count = MAX_BLOCKS;
      long_segment = 4200;
      clear_rate = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int address = 0; address < 64; address++) begin
        bank[lane][address] = {$urandom, $urandom};
      end
    end
    read_latency = pick(2, 3);
    pp_found = 2'd0;
    corr_max = '0;
    corr_pos = '0;
    sb_cfg = '0;

    // plan every sub-block and its verdict in order
    start = 40;
    reset_cycle = -1;
    for (int b = 0; b < block_count; b++) begin
      plan_block(b, long_segment);
      if (test == "saturate") begin
        block_found[b][0] = 1;
        block_config[b][EE_RATIO] = 0;
        block_early[b][0] = 1;
        block_config[b][EN_EE] = 1;
        block_config[b][LOG_FLAGGED_ONLY] = 0;
        block_config[b][SEG_FLAG_MIN] = 4095;
      end
      if (test == "random" && b == RESET_BLOCK - 1) begin
        // the core reset lands while this sub-block waits for its chain 1 result
        block_abort[b] = -1;
        block_corr_1[b] = 95;
        reset_cycle = start + 140;
      end
      if (test == "random" && b == RESET_BLOCK) begin
        start += 64;
        block_seg_first[b] = 1;
        segment_left = 0;
        flagged = 0;
        restart_carry = 0;
      end
      if (block_seg_last[b] && block_abort[b] < 0 && pick(0, 1) == 0) begin
        place_segment(b);
      end
      block_start[b] = start;
      if (block_abort[b] >= 0) begin
        restart_carry |= block_seg_first[b];
      end else if (!(test == "random" && b == RESET_BLOCK - 1)) begin
        decide(b);
      end
      start += fast ? 80 : (pick(0, 1) == 0 ? 136 : pick(137, 260));
    end
    end_cycle = start + 300;

    repeat (12) @(negedge clk);
    rst = 1'b0;
    current = 0;
    while (cycle < end_cycle) begin
      sb_start = 1'b0;
      sb_abort = 1'b0;
      beat_last = 1'b0;
      win_ready = 2'd0;
      corr_valid = 2'd0;
      if (cycle == reset_cycle) begin
        rst = 1'b1;
        block_dropped[RESET_BLOCK - 1] = 1'b1;
        lanes_busy = 1'b0;
      end
      if (cycle == reset_cycle + 8) begin
        rst = 1'b0;
      end
      while (current + 1 < block_count && cycle >= block_start[current + 1]) begin
        current++;
      end
      if (current > 0) begin
        drive(current - 1, cycle - block_start[current - 1]);
      end
      drive(current, cycle - block_start[current]);
      @(negedge clk);
    end

    if (clk_en !== 1'b0) begin
      $display("ERROR: clk_en is %b when idle", clk_en);
      errors++;
    end
    if (expected_verdict.size() != 0) begin
      $display("ERROR: %0d verdicts missing", expected_verdict.size());
      errors++;
    end
    $display("test %s: %0d verdicts, %0d segment verdicts, %0d log writes, overflow count %0d", test, verdicts,
             segment_verdicts, log_writes, log_ovf);
    $display("threshold cases: EE %0d, SL %0d, COH %0d, SEG_EE %0d (%0d set, %0d clear at segment ends)", focus_ee,
             focus_sl, focus_coh, focus_seg, seg_ee_set, seg_ee_clear);
    $display("worst corr_valid[1] to vrd_valid: %0d cycles", worst_latency);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
