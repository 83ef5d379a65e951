`timescale 1ns/1ps
module dbd_lane_tb;
  localparam int MAX_BLOCKS = 2048;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        beat_valid = 1'b0;
  logic        beat_chain = 1'b0;
  logic [4:0]  beat_group = '0;
  logic        beat_overwrite = 1'b0;
  logic [10:0] beat_dither = '0;
  logic [23:0] tap = '0;
  logic        rb_req = 1'b0;
  logic [5:0]  rb_addr = '0;
  logic        rb_valid;
  logic [63:0] rb_data;
  logic        busy;
  logic        clk_en;
  logic        gclk;

  always #0.4705 clk = !clk;

  dbd_clock_gate u_gate (
    .clk        (clk),
    .enable     (clk_en || rst),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  dbd_lane dut (
    .clk(gclk),
    .*
  );

  // CASE FILES
  logic [23:0] stimulus [MAX_BLOCKS*65];
  logic [63:0] expected [MAX_BLOCKS*64];
  int          blocks;
  int          revisit;
  string       path;

  // READ-BACK CHECK
  // Every read-back must return three cycles after its request. Outputs
  // are judged only once the reset has acted.
  int errors = 0;
  int checked = 0;
  int gated = 0;
  int cycle = 0;
  int block = 0;
  int seen = 0;
  int requested [$];

  always @(posedge clk) begin
    cycle++;
    if (!u_gate.u_icg.enable_latch) begin
      gated++;
    end
    if (rb_req) begin
      requested.push_back(cycle);
    end
    if (rb_valid && !rst) begin
      if (requested.size() == 0 || cycle - requested.pop_front() != 3) begin
        $display("ERROR read-back latency");
        errors++;
      end
      if (rb_data !== expected[block*64 + seen]) begin
        if (errors < 10) begin
          $display("ERROR sub-block %0d address %0d: %016x, expected %016x", block, seen, rb_data, expected[block*64 + seen]);
        end
        errors++;
      end
      checked++;
      seen++;
    end
  end

  // GATE ENABLE
  // A beat keeps busy and the clock for its five stages up to the bank write, a
  // read-back request keeps the clock for its three up to rb_valid, and the clock
  // must be stopped at every other cycle.
  logic [5:0] beat_history = '0;
  logic [3:0] request_history = '0;

  always @(posedge clk) begin
    beat_history = {beat_history[4:0], beat_valid};
    request_history = {request_history[2:0], rb_req};
    if (!rst && (busy !== (beat_history != '0) || clk_en !== (beat_history != '0 || request_history != '0))) begin
      if (errors < 10) begin
        $display("ERROR cycle %0d: busy %b and clk_en %b after beats %b and read-back requests %b", cycle, busy, clk_en,
                 beat_history, request_history);
      end
      errors++;
    end
  end

  task automatic send_beat(int n, int k);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_chain = k[5];
    beat_group = k[4:0];
    beat_overwrite = stimulus[n*65][11];
    beat_dither = stimulus[n*65][10:0];
    tap = stimulus[n*65 + 1 + k];
  endtask

  task automatic read_bank();
    seen = 0;
    @(negedge clk);
    beat_valid = 1'b0;
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    for (int address = 0; address < 64; address++) begin
      rb_req = 1'b1;
      rb_addr = address[5:0];
      @(negedge clk);
    end
    rb_req = 1'b0;
    repeat (4) @(negedge clk);
    if (seen != 64) begin
      $display("ERROR sub-block %0d: %0d read-backs", block, seen);
      errors++;
    end
  endtask

  // SUB-BLOCKS
  // The lane's own clock stops in the gaps between sub-blocks.
  initial begin
    if (!$value$plusargs("case=%s", path) || !$value$plusargs("blocks=%d", blocks)) begin
      $display("UNIT FAIL no case given");
      $finish;
    end
    if (!$value$plusargs("revisit=%d", revisit)) begin
      revisit = 0;
    end
    $readmemh({path, ".stim"}, stimulus);
    $readmemh({path, ".expect"}, expected);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int n = 0; n < blocks; n++) begin
      block = n;
      for (int k = 0; k < 64; k++) begin
        send_beat(n, k);
        if (revisit != 0 && n == 1 && k == 10) begin
          send_beat(n, 10 - revisit);
        end
      end
      read_bank();
      repeat (n % 7) @(negedge clk);
    end
    $display("%0d sub-blocks, %0d entries checked, %0d gated cycles, %0d errors", blocks, checked, gated, errors);
    if (errors == 0 && checked == blocks * 64 && gated > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end
endmodule
