// Configuration and status registers of the register port.
module dbd_regs
  import dbd_pkg::*;
#(
  parameter int CORR_LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  // ACCESS
  input  logic        reg_wr,
  input  logic [5:0]  reg_waddr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  input  logic [5:0]  reg_raddr,
  output logic [31:0] reg_rdata,
  input  logic        axi_pending,

  // CORE STATUS
  input  logic        core_in_reset,
  input  logic        seg_open,
  input  logic [6:0]  log_wptr,
  input  logic [15:0] log_ovf,
  input  logic        log_wrapped,
  input  logic [15:0] stream_err_count,

  output cfg_t        cfg,
  output logic        clk_en
);

  // REGISTER INDEX
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] NF_CFG = 6'h02;
  localparam logic [5:0] LE_MULT = 6'h03;
  localparam logic [5:0] EE_RATIO = 6'h04;
  localparam logic [5:0] SL_RATIO = 6'h05;
  localparam logic [5:0] COH_THR = 6'h06;
  localparam logic [5:0] SEG_EE_RATIO = 6'h07;
  localparam logic [5:0] SEG_FLAG_MIN = 6'h08;
  localparam logic [5:0] ROT_CFG = 6'h09;
  localparam logic [5:0] LOG_WPTR = 6'h0A;
  localparam logic [5:0] LOG_OVF = 6'h0B;
  localparam logic [5:0] STREAM_ERR = 6'h0C;
  localparam logic [5:0] ID = 6'h3F;

  localparam logic [31:0] ID_VALUE = 32'h0DBD_0000 | 32'(CORR_LANES);

  // BYTE WRITE ENABLES
  logic [3:0] strobe;
  logic       ctrl_write;
  logic [3:0] nf_cfg_write;
  logic       le_mult_write;
  logic [1:0] ee_ratio_write;
  logic [1:0] sl_ratio_write;
  logic       coh_thr_write;
  logic [1:0] seg_ee_ratio_write;
  logic [1:0] seg_flag_min_write;
  logic [1:0] rot_cfg_write;

  assign strobe = reg_wstrb & {4{reg_wr}};
  assign ctrl_write = strobe[0] & (reg_waddr == CTRL);
  assign nf_cfg_write = strobe & {4{reg_waddr == NF_CFG}};
  assign le_mult_write = strobe[0] & (reg_waddr == LE_MULT);
  assign ee_ratio_write = strobe[1:0] & {2{reg_waddr == EE_RATIO}};
  assign sl_ratio_write = strobe[1:0] & {2{reg_waddr == SL_RATIO}};
  assign coh_thr_write = strobe[0] & (reg_waddr == COH_THR);
  assign seg_ee_ratio_write = strobe[1:0] & {2{reg_waddr == SEG_EE_RATIO}};
  assign seg_flag_min_write = strobe[1:0] & {2{reg_waddr == SEG_FLAG_MIN}};
  assign rot_cfg_write = strobe[1:0] & {2{reg_waddr == ROT_CFG}};

  // CONFIGURATION REGISTERS
  cfg_t cfg_q;

  always_ff @(posedge clk) begin
    if (rst || ctrl_write) begin
      cfg_q.enable <= rst ? 1'b0 : reg_wdata[0];
      cfg_q.log_flagged_only <= rst ? 1'b0 : reg_wdata[1];
      cfg_q.en_ee <= rst ? 1'b1 : reg_wdata[4];
      cfg_q.en_sl <= rst ? 1'b1 : reg_wdata[5];
      cfg_q.en_coh <= rst ? 1'b1 : reg_wdata[6];
      cfg_q.en_seg <= rst ? 1'b1 : reg_wdata[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || nf_cfg_write[0]) begin
      cfg_q.nf_start <= rst ? 5'd24 : reg_wdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || nf_cfg_write[1]) begin
      cfg_q.nf_log2 <= rst ? 2'd3 : reg_wdata[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || nf_cfg_write[2]) begin
      cfg_q.nf_init[7:0] <= rst ? 8'd64 : reg_wdata[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || nf_cfg_write[3]) begin
      cfg_q.nf_init[11:8] <= rst ? 4'd0 : reg_wdata[27:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || le_mult_write) begin
      cfg_q.le_mult <= rst ? 8'd32 : reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ee_ratio_write[0]) begin
      cfg_q.ee_ratio[7:0] <= rst ? 8'h00 : reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ee_ratio_write[1]) begin
      cfg_q.ee_ratio[15:8] <= rst ? 8'h01 : reg_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sl_ratio_write[0]) begin
      cfg_q.sl_ratio[7:0] <= rst ? 8'h00 : reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sl_ratio_write[1]) begin
      cfg_q.sl_ratio[15:8] <= rst ? 8'h02 : reg_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || coh_thr_write) begin
      cfg_q.coh_thr <= rst ? 8'd128 : reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || seg_ee_ratio_write[0]) begin
      cfg_q.seg_ee_ratio[7:0] <= rst ? 8'd128 : reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || seg_ee_ratio_write[1]) begin
      cfg_q.seg_ee_ratio[15:8] <= rst ? 8'h00 : reg_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || seg_flag_min_write[0]) begin
      cfg_q.seg_flag_min[7:0] <= rst ? 8'd4 : reg_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || seg_flag_min_write[1]) begin
      cfg_q.seg_flag_min[11:8] <= rst ? 4'd0 : reg_wdata[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rot_cfg_write[0]) begin
      cfg_q.rot_base <= rst ? 6'd0 : reg_wdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rot_cfg_write[1]) begin
      cfg_q.rot_len_m1 <= rst ? 6'd0 : reg_wdata[13:8];
    end
  end

  assign cfg = cfg_q;

  // READ MUX
  // The core counters are reset with the core, but they read 0 from the
  // first cycle of the core reset rather than from its third edge.
  logic core_running;

  assign core_running = ~core_in_reset;

  always_comb begin
    reg_rdata = 32'h0;
    case (reg_raddr)
      CTRL: begin
        reg_rdata[0] = cfg_q.enable;
        reg_rdata[1] = cfg_q.log_flagged_only;
        reg_rdata[4] = cfg_q.en_ee;
        reg_rdata[5] = cfg_q.en_sl;
        reg_rdata[6] = cfg_q.en_coh;
        reg_rdata[7] = cfg_q.en_seg;
      end
      STATUS: begin
        reg_rdata[0] = core_in_reset;
        reg_rdata[1] = seg_open & core_running;
        reg_rdata[2] = log_wrapped & core_running;
      end
      NF_CFG: begin
        reg_rdata[4:0] = cfg_q.nf_start;
        reg_rdata[9:8] = cfg_q.nf_log2;
        reg_rdata[27:16] = cfg_q.nf_init;
      end
      LE_MULT: reg_rdata[7:0] = cfg_q.le_mult;
      EE_RATIO: reg_rdata[15:0] = cfg_q.ee_ratio;
      SL_RATIO: reg_rdata[15:0] = cfg_q.sl_ratio;
      COH_THR: reg_rdata[7:0] = cfg_q.coh_thr;
      SEG_EE_RATIO: reg_rdata[15:0] = cfg_q.seg_ee_ratio;
      SEG_FLAG_MIN: reg_rdata[11:0] = cfg_q.seg_flag_min;
      ROT_CFG: begin
        reg_rdata[5:0] = cfg_q.rot_base;
        reg_rdata[13:8] = cfg_q.rot_len_m1;
      end
      LOG_WPTR: reg_rdata[6:0] = log_wptr & {7{core_running}};
      LOG_OVF: reg_rdata[15:0] = log_ovf & {16{core_running}};
      STREAM_ERR: reg_rdata[15:0] = stream_err_count & {16{core_running}};
      ID: reg_rdata = ID_VALUE;
      default: reg_rdata = 32'h0;
    endcase
  end

  assign clk_en = reg_wr | axi_pending;

endmodule
