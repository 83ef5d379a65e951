// AXI4-Lite slave of the register port, with the requests to the core.
module dbd_axi
  import dbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // REGISTERS
  output logic        reg_wr,
  output logic [5:0]  reg_waddr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  output logic [5:0]  reg_raddr,
  input  logic [31:0] reg_rdata,

  // CORE REQUESTS
  output logic        req_toggle,
  output logic [1:0]  req_kind,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_err,
  input  logic [63:0] ack_rdata,

  output logic        pending
);

  localparam logic [5:0] LOG_CLEAR_INDEX = 6'h0D;

  // WRITE ADDRESS AND DATA
  logic        aw_full_q;
  logic        awready_q;
  logic [11:2] aw_addr_q;
  logic        w_full_q;
  logic        wready_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        aw_full_next;
  logic        w_full_next;

  assign aw_take = axi_awvalid & awready_q;
  assign w_take = axi_wvalid & wready_q;
  assign aw_full_next = (aw_full_q & ~b_take) | aw_take;
  assign w_full_next = (w_full_q & ~b_take) | w_take;

  always_ff @(posedge clk) begin
    aw_full_q <= ~rst & aw_full_next;
    awready_q <= ~rst & ~aw_full_next;
    w_full_q <= ~rst & w_full_next;
    wready_q <= ~rst & ~w_full_next;
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  // WRITE DECODE
  logic       write_ready;
  logic       write_started_q;
  logic       write_to_regs;
  logic       write_to_clear;
  logic       write_to_template;
  logic       write_clear_request;
  logic       write_template_request;
  logic       write_needs_core;
  logic [1:0] write_local_resp;

  assign write_ready = aw_full_q & w_full_q & ~write_started_q;
  assign write_to_regs = (aw_addr_q[11:8] == 4'h0) & (aw_addr_q[7:2] != LOG_CLEAR_INDEX);
  assign write_to_clear = (aw_addr_q[11:8] == 4'h0) & (aw_addr_q[7:2] == LOG_CLEAR_INDEX);
  assign write_to_template = aw_addr_q[11:10] == 2'b01;
  assign write_clear_request = write_to_clear & w_strb_q[0] & w_data_q[0];
  assign write_template_request = write_to_template & (w_strb_q == 4'hF);
  assign write_needs_core = write_clear_request | write_template_request;

  always_comb begin
    write_local_resp = RESP_DECERR;
    if (aw_addr_q[11:8] == 4'h0) begin
      write_local_resp = RESP_OKAY;
    end
    if (aw_addr_q[11:10] == 2'b01 || aw_addr_q[11:10] == 2'b10) begin
      write_local_resp = RESP_SLVERR;
    end
  end

  // READ ADDRESS
  logic        ar_full_q;
  logic        arready_q;
  logic [11:2] ar_addr_q;
  logic        ar_take;
  logic        r_take;
  logic        ar_full_next;

  assign ar_take = axi_arvalid & arready_q;
  assign ar_full_next = (ar_full_q & ~r_take) | ar_take;

  always_ff @(posedge clk) begin
    ar_full_q <= ~rst & ar_full_next;
    arready_q <= ~rst & ~ar_full_next;
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_addr_q <= axi_araddr[11:2];
    end
  end

  assign reg_raddr = ar_addr_q[7:2];

  // READ DECODE
  // Reading a low log word keeps the high word of the same record, so that
  // a record read as two words never tears.
  logic        read_ready;
  logic        read_started_q;
  logic        read_from_regs;
  logic        read_from_template;
  logic        read_from_log;
  logic        read_log_high;
  logic        high_word_valid_q;
  logic [6:0]  high_word_record_q;
  logic [31:0] high_word_q;
  logic        read_high_word_hit;
  logic        read_needs_core;

  assign read_ready = ar_full_q & ~read_started_q;
  assign read_from_regs = ar_addr_q[11:8] == 4'h0;
  assign read_from_template = ar_addr_q[11:10] == 2'b01;
  assign read_from_log = ar_addr_q[11:10] == 2'b10;
  assign read_log_high = ar_addr_q[2];
  assign read_high_word_hit = read_log_high & high_word_valid_q & (high_word_record_q == ar_addr_q[9:3]);
  assign read_needs_core = read_from_template | (read_from_log & ~read_high_word_hit);

  // CORE REQUESTS
  // One request at a time, and a write that needs the core goes first.
  logic        core_busy_q;
  logic        core_for_write_q;
  logic        req_toggle_q;
  logic [1:0]  req_kind_q;
  logic [7:0]  req_addr_q;
  logic        issue_write;
  logic        issue_read;
  logic        core_done;

  assign issue_write = ~core_busy_q & write_ready & write_needs_core;
  assign issue_read = ~core_busy_q & ~issue_write & read_ready & read_needs_core;
  assign core_done = core_busy_q & (ack_toggle == req_toggle_q);

  always_ff @(posedge clk) begin
    if (rst || issue_write || issue_read || core_done) begin
      core_busy_q <= ~rst & (issue_write | issue_read);
      req_toggle_q <= ~rst & (req_toggle_q ^ (issue_write | issue_read));
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write || issue_read) begin
      core_for_write_q <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      req_kind_q <= write_template_request ? REQ_TPL_WRITE : REQ_LOG_CLEAR;
      req_addr_q <= aw_addr_q[9:2];
    end
    else if (issue_read) begin
      req_kind_q <= read_from_template ? REQ_TPL_READ : REQ_LOG_READ;
      req_addr_q <= read_from_template ? ar_addr_q[9:2] : {1'b0, ar_addr_q[9:3]};
    end
  end

  assign req_toggle = req_toggle_q;
  assign req_kind = req_kind_q;
  assign req_addr = req_addr_q;
  // The write data stays held until its response is taken, which is after
  // the core has acknowledged it.
  assign req_wdata = w_data_q;

  // REGISTER WRITE
  logic reg_wr_q;
  logic write_local;

  assign write_local = write_ready & ~write_needs_core;

  always_ff @(posedge clk) begin
    reg_wr_q <= ~rst & write_local & write_to_regs;
  end

  assign reg_wr = reg_wr_q;
  assign reg_waddr = aw_addr_q[7:2];
  assign reg_wdata = w_data_q;
  assign reg_wstrb = w_strb_q;

  // WRITE RESPONSE
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       write_core_done;

  assign b_take = bvalid_q & axi_bready;
  assign write_core_done = core_done & core_for_write_q;

  always_ff @(posedge clk) begin
    if (rst || write_local || issue_write || b_take) begin
      write_started_q <= ~rst & ~b_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_local || write_core_done || b_take) begin
      bvalid_q <= ~rst & ~b_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_local || write_core_done) begin
      if (rst) begin
        bresp_q <= RESP_OKAY;
      end
      else if (write_core_done) begin
        bresp_q <= ack_err ? RESP_SLVERR : RESP_OKAY;
      end
      else begin
        bresp_q <= write_local_resp;
      end
    end
  end

  // READ RESPONSE
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        read_local;
  logic        read_core_done;
  logic [1:0]  read_local_resp;
  logic [31:0] read_local_data;
  logic [31:0] read_core_data;

  assign r_take = rvalid_q & axi_rready;
  assign read_local = read_ready & ~read_needs_core;
  assign read_core_done = core_done & ~core_for_write_q;

  always_comb begin
    read_local_resp = RESP_DECERR;
    read_local_data = 32'h0;
    if (read_from_regs) begin
      read_local_resp = RESP_OKAY;
      read_local_data = reg_rdata;
    end
    if (read_from_log) begin
      read_local_resp = RESP_OKAY;
      read_local_data = high_word_q;
    end
  end

  always_comb begin
    read_core_data = ack_rdata[31:0];
    if (read_from_log && read_log_high) begin
      read_core_data = ack_rdata[63:32];
    end
    if (ack_err) begin
      read_core_data = 32'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || read_local || issue_read || r_take) begin
      read_started_q <= ~rst & ~r_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || read_local || read_core_done || r_take) begin
      rvalid_q <= ~rst & ~r_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || read_local || read_core_done) begin
      if (rst) begin
        rresp_q <= RESP_OKAY;
        rdata_q <= 32'h0;
      end
      else if (read_core_done) begin
        rresp_q <= ack_err ? RESP_SLVERR : RESP_OKAY;
        rdata_q <= read_core_data;
      end
      else begin
        rresp_q <= read_local_resp;
        rdata_q <= read_local_data;
      end
    end
  end

  // LOG HIGH WORD
  logic high_word_load;

  assign high_word_load = read_core_done & read_from_log & ~read_log_high;

  always_ff @(posedge clk) begin
    if (rst || high_word_load) begin
      high_word_valid_q <= ~rst & ~ack_err;
    end
  end

  always_ff @(posedge clk) begin
    if (high_word_load) begin
      high_word_record_q <= ar_addr_q[9:3];
      high_word_q <= ack_rdata[63:32];
    end
  end

  // OUTPUTS
  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  assign pending = aw_full_q | w_full_q;

endmodule
