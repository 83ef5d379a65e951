// Shared types and constants of the attack detector.
package dbd_pkg;

  // CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic        log_flagged_only;
    logic        en_ee;
    logic        en_sl;
    logic        en_coh;
    logic        en_seg;
    logic [4:0]  nf_start;
    logic [1:0]  nf_log2;
    logic [11:0] nf_init;
    logic [7:0]  le_mult;
    logic [15:0] ee_ratio;
    logic [15:0] sl_ratio;
    logic [7:0]  coh_thr;
    logic [15:0] seg_ee_ratio;
    logic [11:0] seg_flag_min;
    logic [5:0]  rot_base;
    logic [5:0]  rot_len_m1;
  } cfg_t;

  // CORE REQUEST KINDS
  localparam logic [1:0] REQ_TPL_READ = 2'd0;
  localparam logic [1:0] REQ_TPL_WRITE = 2'd1;
  localparam logic [1:0] REQ_LOG_READ = 2'd2;
  localparam logic [1:0] REQ_LOG_CLEAR = 2'd3;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // SIZES
  localparam int SUB_BLOCK_SPACING = 136;
  localparam int WINDOW_TAPS = 48;
  localparam int TEMPLATE_TAPS = 16;

endpackage
