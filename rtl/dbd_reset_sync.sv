// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous one.
module dbd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The first stage stays a plain flop because it is the only one that
  // samples the asynchronous input. Neither stage is reset.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q;

endmodule
