// One correlator lane, accumulating one template position over the eight steps of a pass.
module dbd_corr_lane (
  input  logic        clk,
  input  logic        rst,

  // WINDOW TAPS
  input  logic        tap_load,
  input  logic [11:0] tap_even,                  // pairs with w[2s]
  input  logic [11:0] tap_odd,                   // pairs with w[2s+1]

  // GROUP WEIGHTS
  input  logic        weight_valid,
  input  logic        weight_first,
  input  logic [7:0]  weight_even,
  input  logic [7:0]  weight_odd,

  // RESULT
  output logic [23:0] sum
);

  // TAP REGISTERS
  logic [11:0] tap_even_q;
  logic [11:0] tap_odd_q;

  always_ff @(posedge clk) begin
    if (tap_load) begin
      tap_even_q <= tap_even;
      tap_odd_q <= tap_odd;
    end
  end

  // PARTIAL PRODUCTS
  // Each 8x13 product is split at weight bit 4: the low nibble is unsigned and
  // the high nibble carries the sign, so their sum is exact.
  logic        part_valid;
  logic        part_first;
  logic [15:0] even_low;
  logic [16:0] even_high;
  logic [15:0] odd_low;
  logic [16:0] odd_high;

  always_ff @(posedge clk) begin
    part_valid <= rst ? 1'b0 : weight_valid;
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      part_first <= weight_first;
      even_low <= tap_even_q * weight_even[3:0];
      even_high <= 17'($signed({1'b0, tap_even_q}) * $signed(weight_even[7:4]));
      odd_low <= tap_odd_q * weight_odd[3:0];
      odd_high <= 17'($signed({1'b0, tap_odd_q}) * $signed(weight_odd[7:4]));
    end
  end

  // PRODUCTS
  logic               product_valid;
  logic               product_first;
  logic signed [20:0] even_product;
  logic signed [20:0] odd_product;

  always_ff @(posedge clk) begin
    product_valid <= rst ? 1'b0 : part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_first <= part_first;
      even_product <= $signed({even_high, 4'd0}) + $signed({5'd0, even_low});
      odd_product <= $signed({odd_high, 4'd0}) + $signed({5'd0, odd_low});
    end
  end

  // ACCUMULATOR
  logic signed [23:0] accumulator;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= (product_first ? 24'sd0 : accumulator) + 24'(even_product) + 24'(odd_product);
    end
  end

  assign sum = accumulator;

endmodule
