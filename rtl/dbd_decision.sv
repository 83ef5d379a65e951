// Decision unit: ratio tests, verdicts, segment verdicts and the sub-block log.
module dbd_decision
  import dbd_pkg::cfg_t;
(
  input  logic              clk,
  input  logic              rst,

  // SUB-BLOCK
  input  logic              sb_start,
  input  logic [10:0]       sb_seq,
  input  logic              sb_seg_first,
  input  logic              sb_seg_last,
  input  logic [11:0]       sb_count,
  input  logic              sb_stream_err,
  input  logic              sb_seg_valid,
  input  logic              sb_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t              sb_cfg,             // pre-path and rotation fields unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              beat_last,

  // PRE-PATH RESULTS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        win_ready,          // chain 0 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        pp_found,
  input  logic [1:0][7:0]   pp_first_path,
  input  logic [1:0][11:0]  pp_path_mag,
  input  logic [1:0][17:0]  pp_early,
  input  logic [1:0][11:0]  pp_peak,

  // CORRELATOR RESULTS
  input  logic [1:0]        corr_valid,
  input  logic [1:0][23:0]  corr_max,
  input  logic [1:0][5:0]   corr_pos,

  // BANK READ-BACK
  input  logic              lanes_busy,
  output logic [7:0]        rb_req,
  output logic [5:0]        rb_addr,
  input  logic [7:0]        rb_valid,
  input  logic [7:0][63:0]  rb_data,

  // LOG
  output logic              log_wr,
  output logic [6:0]        log_addr,
  output logic [63:0]       log_data,
  input  logic              log_clear,
  output logic [6:0]        log_wptr,
  output logic [15:0]       log_ovf,
  output logic              log_wrapped,

  // VERDICTS
  output logic              vrd_valid,
  output logic [31:0]       vrd_data,
  output logic              vrd_seg_valid,
  output logic [31:0]       vrd_seg_data,

  output logic              clk_en
);

  // MULTIPLIER OPERATIONS
  // The index is also the issue order. COH0 and COH1 issue exactly three cycles
  // after NE0 and NE1 and take that product straight from the product register.
  localparam logic [3:0] OP_NE0 = 4'd0;          // E x N
  localparam logic [3:0] OP_II0 = 4'd1;          // I x I
  localparam logic [3:0] OP_QQ0 = 4'd2;          // Q x Q
  localparam logic [3:0] OP_COH0 = 4'd3;         // E x N x COH_THR
  localparam logic [3:0] OP_NE1 = 4'd4;
  localparam logic [3:0] OP_II1 = 4'd5;
  localparam logic [3:0] OP_QQ1 = 4'd6;
  localparam logic [3:0] OP_COH1 = 4'd7;
  localparam logic [3:0] OP_EE0 = 4'd8;          // path x EE_RATIO
  localparam logic [3:0] OP_EE1 = 4'd9;
  localparam logic [3:0] OP_SEG = 4'd10;         // segment path x SEG_EE_RATIO
  localparam logic [3:0] OP_SL0 = 4'd11;         // early x SL_RATIO
  localparam logic [3:0] OP_SL1 = 4'd12;

  // STATES
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ,
    COMPUTE,
    DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] operation;
  logic       context_load;
  logic       readback_go;
  logic       read_done;
  logic       issue;
  logic       verdict_go;
  logic       win1_seen;
  logic       win1_now;

  assign win1_now = win1_seen || win_ready[1];
  assign readback_go = state == WAIT && win1_now && !lanes_busy;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (beat_last) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (readback_go) begin
          state_next = READ;
        end
      end
      READ: begin
        if (read_done) begin
          state_next = COMPUTE;
        end
      end
      COMPUTE: begin
        if (issue && operation == OP_SL1) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (verdict_go) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    win1_seen <= rst ? 1'b0 : (state == WAIT || context_load) && win1_now && !readback_go;
  end

  // SUB-BLOCK CONTEXT
  // The ingest holds the sub-block fields until the next start, so they are
  // taken at beat 63 together with the configuration snapshot.
  logic        restart_carry;
  logic        restart;                          // segment sums start again
  logic [10:0] seq;
  logic        seg_first;
  logic        seg_last;
  logic [11:0] count;
  logic        stream_err;
  logic        seg_valid;
  logic        log_flagged_only;
  logic        en_ee;
  logic        en_sl;
  logic        en_coh;
  logic        en_seg;
  logic [15:0] ee_ratio;
  logic [15:0] sl_ratio;
  logic [7:0]  coh_thr;
  logic [15:0] seg_ee_ratio;
  logic [11:0] seg_flag_min;

  assign context_load = state == IDLE && beat_last;

  // A segment whose first sub-block was aborted still starts its sums again at
  // the next verdict.
  always_ff @(posedge clk) begin
    if (rst || context_load || sb_abort) begin
      restart_carry <= rst ? 1'b0 : !context_load && (restart_carry || sb_seg_first);
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      restart <= sb_seg_first || restart_carry;
      seq <= sb_seq;
      seg_first <= sb_seg_first;
      seg_last <= sb_seg_last;
      count <= sb_count;
      stream_err <= sb_stream_err;
      seg_valid <= sb_seg_valid;
      log_flagged_only <= sb_cfg.log_flagged_only;
      en_ee <= sb_cfg.en_ee;
      en_sl <= sb_cfg.en_sl;
      en_coh <= sb_cfg.en_coh;
      en_seg <= sb_cfg.en_seg;
      ee_ratio <= sb_cfg.ee_ratio;
      sl_ratio <= sb_cfg.sl_ratio;
      coh_thr <= sb_cfg.coh_thr;
      seg_ee_ratio <= sb_cfg.seg_ee_ratio;
      seg_flag_min <= sb_cfg.seg_flag_min;
    end
  end

  // PRE-PATH RESULTS
  // Taken when the read-back starts. Chain 0 of the next sub-block may replace
  // them before this verdict leaves.
  logic [1:0]       found;
  logic [1:0][7:0]  first_path;
  logic [1:0][11:0] path_mag;
  logic [1:0][17:0] early;
  logic [1:0][11:0] peak;

  always_ff @(posedge clk) begin
    if (readback_go) begin
      found <= pp_found;
      first_path <= pp_first_path;
      path_mag <= pp_path_mag;
      early <= pp_early;
      peak <= pp_peak;
    end
  end

  // BANK READ-BACK
  logic        second_request;
  logic [1:0]  entry_got;
  logic        entry_valid;
  logic        entry_chain;
  logic [63:0] entry;
  logic [7:0]  rb_req_next;

  always_comb begin
    rb_req_next = 8'd0;
    if (readback_go && pp_found[0]) begin
      rb_req_next[pp_first_path[0][2:0]] = 1'b1;
    end else if (readback_go && pp_found[1]) begin
      rb_req_next[pp_first_path[1][2:0]] = 1'b1;
    end else if (second_request) begin
      rb_req_next[first_path[1][2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rb_req <= rst ? 8'd0 : rb_req_next;
  end

  always_ff @(posedge clk) begin
    if (readback_go) begin
      rb_addr <= pp_found[0] ? {1'b0, pp_first_path[0][7:3]} : {1'b1, pp_first_path[1][7:3]};
    end else if (second_request) begin
      rb_addr <= {1'b1, first_path[1][7:3]};
    end
  end

  always_ff @(posedge clk) begin
    second_request <= rst ? 1'b0 : readback_go && pp_found == 2'b11;
  end

  always_comb begin
    entry = '0;
    for (int k = 0; k < 8; k++) begin
      entry = entry | (rb_data[k] & {64{rb_valid[k]}});
    end
  end

  assign entry_valid = state == READ && rb_valid != 8'd0;
  assign entry_chain = !(found[0] && !entry_got[0]);
  assign read_done = state == READ && !second_request && entry_got == found;

  always_ff @(posedge clk) begin
    if (rst || readback_go || entry_valid) begin
      entry_got <= rst || readback_go ? 2'd0 : entry_got | (entry_chain ? 2'b10 : 2'b01);
    end
  end

  // ENTRY FIELDS
  logic [1:0][19:0] energy;
  logic [1:0][13:0] coherent_i;                  // magnitudes of I and Q
  logic [1:0][13:0] coherent_q;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      energy[entry_chain] <= entry[47:28];
      coherent_i[entry_chain] <= entry[27] ? 14'(-entry[27:14]) : entry[27:14];
      coherent_q[entry_chain] <= entry[13] ? 14'(-entry[13:0]) : entry[13:0];
    end
  end

  // SEGMENT SUMS
  logic        sum_update;
  logic [29:0] seg_early;
  logic [23:0] seg_path;

  always_ff @(posedge clk) begin
    sum_update <= rst ? 1'b0 : readback_go;
  end

  always_ff @(posedge clk) begin
    if (sum_update) begin
      seg_early <= (restart ? 30'd0 : seg_early) + (found[0] ? 30'(early[0]) : 30'd0) + (found[1] ? 30'(early[1]) : 30'd0);
      seg_path <= (restart ? 24'd0 : seg_path) + (found[0] ? 24'(path_mag[0]) : 24'd0) + (found[1] ? 24'(path_mag[1]) : 24'd0);
    end
  end

  // OPERATION ISSUE
  logic        operation_ready;
  logic [1:0]  corr_done;
  logic [31:0] select_a;
  logic [15:0] select_b;
  logic [39:0] product;                          // E x N x COH_THR is below 2^40

  always_comb begin
    operation_ready = 1'b1;
    if (operation == OP_SL0) begin
      operation_ready = corr_done[0] || corr_valid[0];
    end
    if (operation == OP_SL1) begin
      operation_ready = corr_done[1] || corr_valid[1];
    end
  end

  assign issue = state == COMPUTE && operation_ready;

  always_ff @(posedge clk) begin
    if (rst || read_done || issue) begin
      operation <= rst || read_done ? 4'd0 : operation + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != IDLE || corr_done != 2'd0) begin
      corr_done <= rst || state == IDLE ? 2'd0 : corr_done | corr_valid;
    end
  end

  always_comb begin
    select_a = '0;
    select_b = '0;
    case (operation)
      OP_NE0: begin
        select_a = 32'(energy[0]);
        select_b = 16'(count);
      end
      OP_II0: begin
        select_a = 32'(coherent_i[0]);
        select_b = 16'(coherent_i[0]);
      end
      OP_QQ0: begin
        select_a = 32'(coherent_q[0]);
        select_b = 16'(coherent_q[0]);
      end
      OP_COH0: begin
        select_a = product[31:0];
        select_b = 16'(coh_thr);
      end
      OP_NE1: begin
        select_a = 32'(energy[1]);
        select_b = 16'(count);
      end
      OP_II1: begin
        select_a = 32'(coherent_i[1]);
        select_b = 16'(coherent_i[1]);
      end
      OP_QQ1: begin
        select_a = 32'(coherent_q[1]);
        select_b = 16'(coherent_q[1]);
      end
      OP_COH1: begin
        select_a = product[31:0];
        select_b = 16'(coh_thr);
      end
      OP_EE0: begin
        select_a = 32'(path_mag[0]);
        select_b = ee_ratio;
      end
      OP_EE1: begin
        select_a = 32'(path_mag[1]);
        select_b = ee_ratio;
      end
      OP_SEG: begin
        select_a = 32'(seg_path);
        select_b = seg_ee_ratio;
      end
      OP_SL0: begin
        select_a = 32'(early[0]);
        select_b = sl_ratio;
      end
      OP_SL1: begin
        select_a = 32'(early[1]);
        select_b = sl_ratio;
      end
      default: begin
        select_a = '0;
        select_b = '0;
      end
    endcase
  end

  // MULTIPLIER
  // 32x16 unsigned in two stages: four 32x4 partial products, then their sum.
  logic              operand_valid;
  logic [3:0]        operand_code;
  logic [31:0]       operand_a;
  logic [15:0]       operand_b;
  logic              partial_valid;
  logic [3:0]        partial_code;
  logic [3:0][35:0]  partial;
  logic              product_valid;
  logic [3:0]        product_code;

  always_ff @(posedge clk) begin
    operand_valid <= rst ? 1'b0 : issue;
    partial_valid <= rst ? 1'b0 : operand_valid;
    product_valid <= rst ? 1'b0 : partial_valid;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_code <= operation;
      operand_a <= select_a;
      operand_b <= select_b;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_code <= operand_code;
      for (int i = 0; i < 4; i++) begin
        partial[i] <= operand_a * operand_b[4*i +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_code <= partial_code;
      product <= 40'(partial[0]) + (40'(partial[1]) << 4) + (40'(partial[2]) << 8) + (40'(partial[3]) << 12);
    end
  end

  // TESTS
  logic [1:0][27:0] square_sum;                  // I x I + Q x Q
  logic [1:0]       coh_flag;
  logic [1:0]       ee_flag;
  logic [1:0]       sl_flag;
  logic             seg_ee_flag;
  logic [1:0]       corr_not_negative;

  // A Cmax of 0 never passes the ratio compare, so only its sign is tested.
  assign corr_not_negative[0] = !corr_max[0][23];
  assign corr_not_negative[1] = !corr_max[1][23];

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_code)
        OP_II0: begin
          square_sum[0] <= product[27:0];
        end
        OP_QQ0: begin
          square_sum[0] <= square_sum[0] + product[27:0];
        end
        OP_COH0: begin
          coh_flag[0] <= found[0] && 40'({square_sum[0], 8'd0}) < product;
        end
        OP_II1: begin
          square_sum[1] <= product[27:0];
        end
        OP_QQ1: begin
          square_sum[1] <= square_sum[1] + product[27:0];
        end
        OP_COH1: begin
          coh_flag[1] <= found[1] && 40'({square_sum[1], 8'd0}) < product;
        end
        OP_EE0: begin
          ee_flag[0] <= found[0] && 28'({early[0], 6'd0}) > product[27:0];
        end
        OP_EE1: begin
          ee_flag[1] <= found[1] && 28'({early[1], 6'd0}) > product[27:0];
        end
        OP_SEG: begin
          seg_ee_flag <= 40'({seg_early, 6'd0}) > product;
        end
        OP_SL0: begin
          sl_flag[0] <= found[0] && corr_not_negative[0] && 34'({corr_max[0][22:0], 6'd0}) > product[33:0];
        end
        OP_SL1: begin
          sl_flag[1] <= found[1] && corr_not_negative[1] && 34'({corr_max[1][22:0], 6'd0}) > product[33:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    verdict_go <= rst ? 1'b0 : product_valid && product_code == OP_SL1;
  end

  // VERDICT
  logic [1:0]  ee_on;
  logic [1:0]  sl_on;
  logic [1:0]  coh_on;
  logic        attack;
  logic        seg_ee_on;
  logic        seg_count_on;
  logic [11:0] seg_flagged;                      // F
  logic [11:0] seg_flagged_next;
  logic [7:0]  first_path_0;
  logic [7:0]  first_path_1;
  logic [31:0] verdict_word;
  logic [31:0] seg_word;

  assign ee_on = ee_flag & {2{en_ee}};
  assign sl_on = sl_flag & {2{en_sl}};
  assign coh_on = coh_flag & {2{en_coh}};
  assign attack = ee_on != 2'd0 || sl_on != 2'd0 || coh_on != 2'd0;
  assign first_path_0 = found[0] ? first_path[0] : 8'd0;
  assign first_path_1 = found[1] ? first_path[1] : 8'd0;

  always_comb begin
    seg_flagged_next = seg_flagged;
    if (restart) begin
      seg_flagged_next = 12'd0;
    end
    if (attack && seg_flagged_next != 12'hfff) begin
      seg_flagged_next = seg_flagged_next + 12'd1;
    end
  end

  assign seg_ee_on = en_seg && seg_ee_flag;
  assign seg_count_on = seg_flag_min != 12'd0 && seg_flagged_next >= seg_flag_min;

  assign verdict_word = {attack, stream_err, seg_valid, seg_first, seg_last, !found[1], !found[0],
                         ee_on[1], ee_on[0], sl_on[1], sl_on[0], coh_on[1], coh_on[0], first_path_0, seq};
  assign seg_word = {seg_ee_on || seg_count_on, seg_valid, seg_ee_on, seg_count_on, seg_flagged_next, count, 4'd0};

  always_ff @(posedge clk) begin
    if (rst || verdict_go) begin
      seg_flagged <= rst ? 12'd0 : seg_flagged_next;
    end
  end

  always_ff @(posedge clk) begin
    vrd_valid <= rst ? 1'b0 : verdict_go;
    vrd_seg_valid <= rst ? 1'b0 : verdict_go && seg_last;
    log_wr <= rst ? 1'b0 : verdict_go && (!log_flagged_only || attack || stream_err);
  end

  always_ff @(posedge clk) begin
    if (rst || verdict_go) begin
      vrd_data <= rst ? 32'd0 : verdict_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (verdict_go && seg_last)) begin
      vrd_seg_data <= rst ? 32'd0 : seg_word;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_go) begin
      log_data <= {verdict_word, first_path_1, peak[0], peak[1]};
    end
  end

  // LOG POINTER
  // A slot is overwritten exactly when the pointer has wrapped since the last clear.
  always_ff @(posedge clk) begin
    if (rst || log_clear || log_wr) begin
      log_wptr <= rst || log_clear ? 7'd0 : log_wptr + 7'd1;
      log_wrapped <= rst || log_clear ? 1'b0 : log_wrapped || log_wptr == 7'd127;
      log_ovf <= rst || log_clear ? 16'd0 : log_ovf + 16'(log_wrapped && log_ovf != 16'hffff);
    end
  end

  assign log_addr = log_wptr;

  // CLOCK ENABLE
  logic busy;

  // Read-back, multiplier and verdict all run before the state returns to idle.
  assign busy = state != IDLE || vrd_valid;
  assign clk_en = beat_last || win_ready[1] || corr_valid != 2'd0 || rb_valid != 8'd0 || log_clear || sb_abort || busy;

  // CHECKS
  // The checks start with the first reset, so that a random start state
  // before it is never judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && beat_last) begin
      assert (state == IDLE);
    end
    if (checks_armed && !rst && corr_valid != 2'd0) begin
      assert (state != IDLE);
    end
    if (checks_armed && !rst && corr_valid[0]) begin
      assert (corr_pos[0] < 6'd48);
    end
    if (checks_armed && !rst && corr_valid[1]) begin
      assert (corr_pos[1] < 6'd48);
    end
    if (checks_armed && !rst && issue && (operation == OP_COH0 || operation == OP_COH1)) begin
      assert (product_valid && product_code == operation - 4'd3);
    end
    if (checks_armed && !rst && sb_start) begin
      assert (state != WAIT && state != READ);
    end
  end

endmodule
