// Root clock gates of the units.
module dbd_clock_ctrl (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic test_mode,
  input  logic rst_core,
  input  logic rst_reg,
  input  logic ingest_clk_en,
  input  logic lanes_clk_en,
  input  logic prepath_clk_en,
  input  logic corr_clk_en,
  input  logic decision_clk_en,
  input  logic mem_clk_en,
  input  logic regs_clk_en,
  output logic gclk_ingest,
  output logic gclk_lanes,
  output logic gclk_prepath,
  output logic gclk_corr,
  output logic gclk_decision,
  output logic gclk_mem,
  output logic gclk_regs
);

  // A synchronous reset needs clock edges, so each reset opens every gate
  // of its own domain.

  // CORE DOMAIN
  dbd_clock_gate u_gate_ingest (
    .clk        (clk_core),
    .enable     (ingest_clk_en | rst_core),
    .test_enable(test_mode),
    .gclk       (gclk_ingest)
  );

  dbd_clock_gate u_gate_lanes (
    .clk        (clk_core),
    .enable     (lanes_clk_en | rst_core),
    .test_enable(test_mode),
    .gclk       (gclk_lanes)
  );

  dbd_clock_gate u_gate_prepath (
    .clk        (clk_core),
    .enable     (prepath_clk_en | rst_core),
    .test_enable(test_mode),
    .gclk       (gclk_prepath)
  );

  dbd_clock_gate u_gate_corr (
    .clk        (clk_core),
    .enable     (corr_clk_en | rst_core),
    .test_enable(test_mode),
    .gclk       (gclk_corr)
  );

  dbd_clock_gate u_gate_decision (
    .clk        (clk_core),
    .enable     (decision_clk_en | rst_core),
    .test_enable(test_mode),
    .gclk       (gclk_decision)
  );

  dbd_clock_gate u_gate_mem (
    .clk        (clk_core),
    .enable     (mem_clk_en | rst_core),
    .test_enable(test_mode),
    .gclk       (gclk_mem)
  );

  // REGISTER DOMAIN
  dbd_clock_gate u_gate_regs (
    .clk        (clk_reg),
    .enable     (regs_clk_en | rst_reg),
    .test_enable(test_mode),
    .gclk       (gclk_regs)
  );

endmodule
