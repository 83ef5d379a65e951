`timescale 1ns/1ps
module dbd_prepath_tb;
  import dbd_pkg::*;
  localparam int MAX_BLOCKS = 1024;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              beat_valid = 1'b0;
  logic              beat_first = 1'b0;
  logic              beat_last = 1'b0;
  logic              beat_chain = 1'b0;
  logic [4:0]        beat_group = '0;
  logic              beat_overwrite = 1'b0;
  logic [191:0]      beat_taps = '0;
  logic              sb_abort = 1'b0;
  cfg_t              sb_cfg = '0;
  logic [1:0]        win_ready;
  logic [1:0][575:0] win;
  logic [1:0]        found;
  logic [1:0][7:0]   first_path;
  logic [1:0][11:0]  path_mag;
  logic [1:0][17:0]  early;
  logic [1:0][11:0]  peak;
  logic              clk_en;
  logic              gclk;

  always #0.4705 clk = !clk;

  dbd_clock_gate u_gate (
    .clk        (clk),
    .enable     (clk_en || rst),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  dbd_prepath dut (
    .clk(gclk),
    .*
  );

  // CASE FILES
  logic [191:0] stimulus [MAX_BLOCKS*65];
  logic [639:0] expected [MAX_BLOCKS*2];
  int           blocks;
  int           stray;
  string        path;

  // RESULT CHECKS
  // A chain's results are compared at win_ready, which must come 6 cycles
  // after its last beat, and must then hold until its next first beat.
  int         errors = 0;
  int         readies = 0;
  int         expected_readies = 0;
  int         gated = 0;
  int         cycle = 0;
  int         last_beat_cycle [2];
  int         block_of_chain [2];
  int         waiting [2] = '{-1, -1};
  logic       held [2] = '{1'b0, 1'b0};
  logic [627:0] held_value [2];

  function automatic logic [627:0] observed(int c);
    return {1'b1, found[c], first_path[c], path_mag[c], early[c], peak[c], win[c]};
  endfunction

  // The clock must run for every beat and while a window is due, and must be
  // stopped from the cycle after win_ready, 7 cycles after the last beat, until
  // the next beat.
  int since_beat = 0;

  always @(posedge clk) begin
    cycle++;
    if (!u_gate.u_icg.enable_latch) begin
      gated++;
    end
    if (!rst) begin
      since_beat = beat_valid ? 0 : since_beat + 1;
      if ((beat_valid || waiting[0] >= 0 || waiting[1] >= 0) && clk_en !== 1'b1) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: clk_en is %b with a beat or a window due", cycle, clk_en);
        end
        errors++;
      end
      if (since_beat >= 7 && clk_en !== 1'b0) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: clk_en is %b %0d cycles after the last beat", cycle, clk_en, since_beat);
        end
        errors++;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (waiting[c] >= 0 && cycle > last_beat_cycle[c] + 6) begin
        $display("ERROR chain %0d sub-block %0d: no win_ready", c, waiting[c]);
        errors++;
        waiting[c] = -1;
      end
      if (beat_valid && beat_group == 5'd0 && beat_chain == c) begin
        held[c] = 1'b0;
      end
      if (held[c] && observed(c) !== held_value[c]) begin
        if (errors < 10) begin
          $display("ERROR chain %0d sub-block %0d: results moved while held", c, block_of_chain[c]);
        end
        errors++;
      end
      if (win_ready[c] && !rst) begin
        logic [639:0] want;
        want = expected[2*block_of_chain[c] + c];
        readies++;
        if (!want[627]) begin
          $display("ERROR chain %0d sub-block %0d: unexpected win_ready", c, block_of_chain[c]);
          errors++;
        end else if (observed(c) !== want[627:0]) begin
          if (errors < 10) begin
            $display("ERROR chain %0d sub-block %0d: found %0d/%0d path at %0d/%0d of %0d/%0d early %0d/%0d peak %0d/%0d window %s",
                     c, block_of_chain[c], found[c], want[626], first_path[c], want[625:618], path_mag[c], want[617:606],
                     early[c], want[605:588], peak[c], want[587:576], (win[c] === want[575:0]) ? "equal" : "differs");
          end
          errors++;
        end
        if (cycle - last_beat_cycle[c] != 6) begin
          $display("ERROR win_ready %0d cycles after the last beat", cycle - last_beat_cycle[c]);
          errors++;
        end
        held[c] = 1'b1;
        held_value[c] = observed(c);
        waiting[c] = -1;
      end
    end
  end

  // SUB-BLOCKS
  // Between beats the tap bus carries noise that the unit must ignore.
  initial begin
    if (!$value$plusargs("case=%s", path) || !$value$plusargs("blocks=%d", blocks)) begin
      $display("UNIT FAIL no case given");
      $finish;
    end
    if (!$value$plusargs("stray=%d", stray)) begin
      stray = 0;
    end
    $readmemh({path, ".stim"}, stimulus);
    $readmemh({path, ".expect"}, expected);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int n = 0; n < blocks; n++) begin
      logic [63:0] header;
      int abort_at;
      int gap;
      header = stimulus[n*65][63:0];
      abort_at = int'(header[7:1]);
      gap = int'(header[50:35]);
      expected_readies += int'(expected[2*n][627]) + int'(expected[2*n + 1][627]);
      for (int g = 0; g < gap; g++) begin
        beat_valid = 1'b0;
        beat_first = 1'b0;
        beat_last = 1'b0;
        sb_abort = 1'b0;
        if (g == 0) begin
          sb_cfg = '1;
          sb_cfg.nf_start = header[12:8];
          sb_cfg.nf_log2 = header[14:13];
          sb_cfg.nf_init = header[26:15];
          sb_cfg.le_mult = header[34:27];
        end
        if (g < abort_at && g < 64) begin
          beat_valid = 1'b1;
          beat_first = g == 0;
          beat_last = g == 63;
          beat_chain = g >= 32;
          beat_group = 5'(g % 32);
          beat_overwrite = header[0];
          beat_taps = stimulus[n*65 + 1 + g];
          if (g % 32 == 31) begin
            last_beat_cycle[g / 32] = cycle + 1;
            block_of_chain[g / 32] = n;
            if (expected[2*n + g / 32][627]) begin
              waiting[g / 32] = n;
            end
          end
        end else if (g == abort_at && abort_at < 64) begin
          sb_abort = 1'b1;
        end else begin
          beat_taps = {6{$urandom()}};
          beat_chain = 1'($urandom());
          beat_group = 5'($urandom());
        end
        if (stray != 0 && n == 3 && g == 100) begin
          beat_valid = 1'b1;
          beat_chain = 1'b0;
          beat_group = 5'd5;
        end
        @(negedge clk);
      end
    end
    repeat (10) @(negedge clk);
    $display("%0d sub-blocks, %0d of %0d windows given, %0d gated cycles, %0d errors", blocks, readies, expected_readies, gated, errors);
    if (errors == 0 && readies == expected_readies && gated > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end
endmodule
