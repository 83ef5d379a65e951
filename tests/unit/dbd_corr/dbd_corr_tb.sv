// Unit testbench of the sidelobe correlator against the correlation formula.
module dbd_corr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CORR_LANES = 8;
  localparam int SUB_BLOCKS = 400;
  localparam int RESET_BLOCK = 150;
  localparam int WINDOW_CYCLE_0 = 35;            // win_ready after the first beat on the bus
  localparam int WINDOW_CYCLE_1 = 67;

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
  logic [5:0]        sb_template = 6'd0;
  logic              sb_abort = 1'b0;
  logic [1:0]        win_ready = 2'd0;
  logic [1:0][575:0] win;
  logic              fetch_req;
  logic [7:0]        fetch_addr;
  logic              fetch_valid;
  logic [31:0]       fetch_data;
  logic [1:0]        corr_valid;
  logic [1:0][23:0]  corr_max;
  logic [1:0][5:0]   corr_pos;
  logic              clk_en;
  logic              gated_clk;

  ICGx1_ASAP7_75t_L u_gate (
    .CLK (clk),
    .ENA (clk_en | rst),
    .SE  (1'b0),
    .GCLK(gated_clk)
  );

  dbd_corr #(
    .CORR_LANES(CORR_LANES)
  ) dut (
    .clk        (gated_clk),
    .rst        (rst),
    .sb_start   (sb_start),
    .sb_template(sb_template),
    .sb_abort   (sb_abort),
    .win_ready  (win_ready),
    .win        (win),
    .fetch_req  (fetch_req),
    .fetch_addr (fetch_addr),
    .fetch_valid(fetch_valid),
    .fetch_data (fetch_data),
    .corr_valid (corr_valid),
    .corr_max   (corr_max),
    .corr_pos   (corr_pos),
    .clk_en     (clk_en)
  );

  // TEMPLATE MEMORY
  // Address flop, macro and capture flop, so data follows a request by two cycles.
  logic [31:0] template_memory [256];
  logic        request_q = 1'b0;
  logic        request_qq = 1'b0;
  logic [7:0]  address_q;
  logic [31:0] data_qq;

  always @(posedge clk) begin
    request_q <= fetch_req;
    address_q <= fetch_addr;
    request_qq <= request_q;
    data_qq <= template_memory[address_q];
  end

  assign fetch_valid = request_qq;
  assign fetch_data = data_qq;

  // GOLDEN CORRELATION
  int window [2][48];
  int golden_max;
  int golden_position;

  task automatic correlate(input int template_number, input int chain);
    int sum;
    int tap;
    int weight;
    golden_max = 0;
    golden_position = -1;
    for (int p = 0; p < 48; p++) begin
      sum = 0;
      for (int j = 0; j < 16; j++) begin
        tap = p + j - 15;
        weight = $signed(template_memory[4 * template_number + j / 4][8 * (j % 4) +: 8]);
        if (tap >= 0 && tap < 48) begin
          sum += weight * window[chain][tap];
        end
      end
      if (golden_position < 0 || sum > golden_max) begin
        golden_max = sum;
        golden_position = p;
      end
    end
  endtask

  // EXPECTED RESULTS
  int expected_max_0 [$];
  int expected_position_0 [$];
  int expected_block_0 [$];
  int expected_start_0 [$];
  int expected_max_1 [$];
  int expected_position_1 [$];
  int expected_block_1 [$];
  int expected_start_1 [$];
  int errors = 0;
  int results = 0;
  int last_block_0 = -1;
  int worst_after_last_beat [2];
  logic [23:0] held_max [2];
  logic [5:0]  held_position [2];
  bit          held [2];

  task automatic flush_expected();
    expected_max_0.delete();
    expected_position_0.delete();
    expected_block_0.delete();
    expected_start_0.delete();
    expected_max_1.delete();
    expected_position_1.delete();
    expected_block_1.delete();
    expected_start_1.delete();
  endtask

  task automatic check_result(input int chain);
    int expected_max;
    int expected_position;
    int block;
    int start;
    if (chain == 0 && expected_max_0.size() == 0 || chain == 1 && expected_max_1.size() == 0) begin
      $display("ERROR cycle %0d: corr_valid[%0d] with no result due", cycle, chain);
      errors++;
      return;
    end
    if (chain == 0) begin
      expected_max = expected_max_0.pop_front();
      expected_position = expected_position_0.pop_front();
      block = expected_block_0.pop_front();
      start = expected_start_0.pop_front();
      last_block_0 = block;
    end else begin
      expected_max = expected_max_1.pop_front();
      expected_position = expected_position_1.pop_front();
      block = expected_block_1.pop_front();
      start = expected_start_1.pop_front();
      if (block != last_block_0) begin
        $display("ERROR cycle %0d: chain 1 of sub-block %0d before its chain 0", cycle, block);
        errors++;
      end
    end
    if ($signed(corr_max[chain]) != expected_max || corr_pos[chain] != expected_position) begin
      $display("ERROR cycle %0d: sub-block %0d chain %0d gave %0d at %0d, expected %0d at %0d", cycle, block, chain,
               $signed(corr_max[chain]), corr_pos[chain], expected_max, expected_position);
      errors++;
    end
    // sb_start lags beat 0 at the port by the two cycles of the ingest
    if (cycle - (start + 61) > worst_after_last_beat[chain]) begin
      worst_after_last_beat[chain] = cycle - (start + 61);
    end
    results++;
  endtask

  always @(negedge clk) begin
    if (!rst && (^{corr_valid, clk_en, fetch_req}) === 1'bx) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end
    for (int chain = 0; chain < 2; chain++) begin
      if (!rst && corr_valid[chain]) begin
        check_result(chain);
        held_max[chain] = corr_max[chain];
        held_position[chain] = corr_pos[chain];
        held[chain] = 1'b1;
      end else if (held[chain] && (corr_max[chain] !== held_max[chain] || corr_pos[chain] !== held_position[chain])) begin
        $display("ERROR cycle %0d: result of chain %0d moved without corr_valid", cycle, chain);
        errors++;
      end
    end
  end

  // IDLE AFTER AN ABORT
  // An abort after cycle 40 leaves no work of an older sub-block, so the
  // correlator must drop the sub-block at once and keep its clock stopped
  // from the next cycle until the next start.
  bit must_idle = 1'b0;

  always @(posedge clk) begin
    if (must_idle && clk_en !== 1'b0) begin
      $display("ERROR cycle %0d: clk_en is %b after an abort", cycle, clk_en);
      errors++;
    end
  end

  // WINDOWS
  function automatic logic [575:0] packed_window(input int chain);
    logic [575:0] value;
    for (int x = 0; x < 48; x++) begin
      value[12 * x +: 12] = 12'(window[chain][x]);
    end
    return value;
  endfunction

  function automatic logic [575:0] noise();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Full scale, empty, a single tap, tiny values and sparse taps first, to reach
  // the extreme sums and many equal positions.
  task automatic make_window(input int block, input int chain);
    int shape;
    shape = block < 12 ? block % 6 : $urandom_range(9, 0);
    for (int x = 0; x < 48; x++) begin
      case (shape)
        0: window[chain][x] = 4095;
        1: window[chain][x] = 0;
        2: window[chain][x] = x == 20 ? 3072 : 0;
        3: window[chain][x] = $urandom_range(1, 0);
        4: window[chain][x] = x % 7 == 3 ? 100 : 0;
        default: window[chain][x] = $urandom_range(4095, 0);
      endcase
    end
  endtask

  // STIMULUS
  // Each sub-block starts at cycle 0 of its own frame. A window is noise from the
  // chain's first beat until its win_ready and then holds until the chain's next
  // first beat, as the pre-path checker guarantees.
  initial begin
    int spacing;
    int abort_cycle;
    int template_number;
    int choice;
    bit given_0;
    bit given_1;
    bit dropped;

    for (int i = 0; i < 256; i++) begin
      template_memory[i] = $urandom;
    end
    for (int word = 0; word < 4; word++) begin
      template_memory[word] = 32'h7f7f7f7f;
      template_memory[4 + word] = 32'h80808080;
      template_memory[8 + word] = 32'h00000000;
      template_memory[12 + word] = 32'h01ff0001;
      template_memory[16 + word] = 32'h01010101;
    end
    win[0] = noise();
    win[1] = noise();
    worst_after_last_beat[0] = 0;
    worst_after_last_beat[1] = 0;
    held[0] = 1'b0;
    held[1] = 1'b0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    for (int block = 0; block < SUB_BLOCKS; block++) begin
      choice = $urandom_range(9, 0);
      spacing = choice < 6 ? 136 : (choice < 9 ? $urandom_range(300, 137) : 1000);
      abort_cycle = block > 6 && $urandom_range(7, 0) == 0 ? $urandom_range(62, 1) : -1;
      // Two aborts in a row inside chain 0's correlation, one of each sub-block tag
      if (block == 7 || block == 8) begin
        abort_cycle = 50;
      end
      if (abort_cycle == WINDOW_CYCLE_0) begin
        abort_cycle = WINDOW_CYCLE_0 + 1;
      end
      template_number = block < 6 ? block % 5 : $urandom_range(63, 0);
      given_0 = 1'b0;
      given_1 = 1'b0;
      dropped = 1'b0;

      for (int offset = 0; offset < spacing; offset++) begin
        sb_start = offset == 0;
        sb_template = 6'(template_number);
        sb_abort = offset == abort_cycle && !dropped;
        win_ready = 2'd0;
        must_idle = abort_cycle >= 40 && offset > abort_cycle && !dropped;

        // core reset in the middle of chain 1's beats
        if (block == RESET_BLOCK && offset == 50) begin
          rst = 1'b1;
          flush_expected();
          dropped = 1'b1;
        end
        if (block == RESET_BLOCK && offset == 58) begin
          rst = 1'b0;
        end

        if (offset < WINDOW_CYCLE_0 || (!given_0 && offset > WINDOW_CYCLE_0)) begin
          win[0] = noise();
        end
        if (offset == WINDOW_CYCLE_0 && !dropped && (abort_cycle < 0 || abort_cycle > WINDOW_CYCLE_0)) begin
          make_window(block, 0);
          win[0] = packed_window(0);
          win_ready[0] = 1'b1;
          given_0 = 1'b1;
          if (abort_cycle < 0) begin
            correlate(template_number, 0);
            expected_max_0.push_back(golden_max);
            expected_position_0.push_back(golden_position);
            expected_block_0.push_back(block);
            expected_start_0.push_back(cycle - offset);
          end
        end

        if (offset >= 32 && offset < WINDOW_CYCLE_1 || (!given_1 && offset > WINDOW_CYCLE_1)) begin
          win[1] = noise();
        end
        if (offset == WINDOW_CYCLE_1 && !dropped && abort_cycle < 0) begin
          make_window(block + 3, 1);
          win[1] = packed_window(1);
          win_ready[1] = 1'b1;
          given_1 = 1'b1;
          correlate(template_number, 1);
          expected_max_1.push_back(golden_max);
          expected_position_1.push_back(golden_position);
          expected_block_1.push_back(block);
          expected_start_1.push_back(cycle - offset);
        end
        @(negedge clk);
      end
    end

    // IDLE
    sb_start = 1'b0;
    sb_abort = 1'b0;
    win_ready = 2'd0;
    repeat (300) @(negedge clk);
    if (clk_en !== 1'b0) begin
      $display("ERROR: clk_en is %b after 300 idle cycles", clk_en);
      errors++;
    end
    if (expected_max_0.size() != 0 || expected_max_1.size() != 0) begin
      $display("ERROR: %0d results missing", expected_max_0.size() + expected_max_1.size());
      errors++;
    end
    $display("CORR_LANES %0d: %0d results, corr_valid at most %0d and %0d cycles after beat 63", CORR_LANES, results,
             worst_after_last_beat[0], worst_after_last_beat[1]);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
