// Template and log memories, shared by the datapath and the register port.
module dbd_mem_port
  import dbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_reg,

  // DATAPATH
  input  logic        fetch_req,
  input  logic [7:0]  fetch_addr,
  output logic        fetch_valid,
  output logic [31:0] fetch_data,
  input  logic        log_wr,
  input  logic [6:0]  log_addr,
  input  logic [63:0] log_data,
  output logic        log_clear,

  // REGISTER PORT REQUESTS
  input  logic        req_toggle,
  input  logic [1:0]  req_kind,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic        ack_err,
  output logic [63:0] ack_rdata,

  output logic        clk_en
);

  // REQUEST ARBITRATION
  // The datapath always wins, so a register request waits for a cycle in
  // which its memory is free.
  logic request_open;
  logic either_reset;
  logic read_in_flight;
  logic request_template;
  logic request_free;
  logic act;
  logic act_template_read;
  logic act_template_write;
  logic act_log_read;
  logic act_log_clear;

  assign request_open = req_toggle != ack_toggle;
  assign either_reset = rst | rst_reg;
  assign request_template = (req_kind == REQ_TPL_READ) | (req_kind == REQ_TPL_WRITE);
  assign request_free = request_template ? ~fetch_req : ~log_wr;
  assign act = request_open & ~either_reset & ~read_in_flight & request_free;
  assign act_template_read = act & (req_kind == REQ_TPL_READ);
  assign act_template_write = act & (req_kind == REQ_TPL_WRITE);
  assign act_log_read = act & (req_kind == REQ_LOG_READ);
  assign act_log_clear = act & (req_kind == REQ_LOG_CLEAR);

  // The clear pulse is decoded in the cycle it is granted, not registered,
  // because only then can it be kept out of a cycle with log_wr.
  assign log_clear = act_log_clear;

  // TEMPLATE MEMORY
  logic        template_enable_q;
  logic        template_write_q;
  logic [7:0]  template_addr_q;
  logic [31:0] template_wdata_q;
  logic [31:0] template_rdata;
  logic        template_load;

  assign template_load = fetch_req | act_template_read | act_template_write;

  always_ff @(posedge clk) begin
    template_enable_q <= ~rst & template_load;
    template_write_q <= ~rst & act_template_write;
  end

  always_ff @(posedge clk) begin
    if (template_load) begin
      template_addr_q <= fetch_req ? fetch_addr : req_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (act_template_write) begin
      template_wdata_q <= req_wdata;
    end
  end

  dbd_template_ram u_template_ram (
    .clk         (clk),
    .chip_enable (template_enable_q),
    .write_enable(template_write_q),
    .address     (template_addr_q),
    .write_data  (template_wdata_q),
    .read_data   (template_rdata)
  );

  // LOG MEMORY
  logic        log_enable_q;
  logic        log_write_q;
  logic [6:0]  log_addr_q;
  logic [63:0] log_wdata_q;
  logic [63:0] log_rdata;
  logic        log_load;

  assign log_load = log_wr | act_log_read;

  always_ff @(posedge clk) begin
    log_enable_q <= ~rst & log_load;
    log_write_q <= ~rst & log_wr;
  end

  always_ff @(posedge clk) begin
    if (log_load) begin
      log_addr_q <= log_wr ? log_addr : req_addr[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (log_wr) begin
      log_wdata_q <= log_data;
    end
  end

  dbd_log_ram u_log_ram (
    .clk         (clk),
    .chip_enable (log_enable_q),
    .write_enable(log_write_q),
    .address     (log_addr_q),
    .write_data  (log_wdata_q),
    .read_data   (log_rdata)
  );

  // FETCH RETURN
  logic        fetch_issued_q;
  logic        fetch_read_q;
  logic        fetch_valid_q;
  logic [31:0] fetch_data_q;

  always_ff @(posedge clk) begin
    fetch_issued_q <= ~rst & fetch_req;
    fetch_read_q <= ~rst & fetch_issued_q;
    fetch_valid_q <= ~rst & fetch_read_q;
  end

  always_ff @(posedge clk) begin
    if (fetch_read_q) begin
      fetch_data_q <= template_rdata;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_data = fetch_data_q;

  // REQUEST READ RETURN
  logic read_issued_q;
  logic read_done_q;
  logic read_from_log_q;

  always_ff @(posedge clk) begin
    read_issued_q <= ~either_reset & (act_template_read | act_log_read);
    read_done_q <= ~either_reset & read_issued_q;
  end

  always_ff @(posedge clk) begin
    if (act) begin
      read_from_log_q <= act_log_read;
    end
  end

  assign read_in_flight = read_issued_q | read_done_q;

  // ACKNOWLEDGE
  // Under either reset the copy follows the toggle at every cycle without
  // acting, and the status bit is set whenever that moves the copy. Under a
  // core reset alone an unmoved copy keeps its status bit, so an access that
  // was acknowledged OKAY just before the reset is not reported as SLVERR.
  logic ack_toggle_q;
  logic ack_err_q;
  logic [63:0] ack_rdata_q;
  logic ack_done;

  assign ack_done = act_template_write | act_log_clear | (read_done_q & ~either_reset);

  always_ff @(posedge clk) begin
    if (either_reset || ack_done) begin
      ack_toggle_q <= req_toggle;
      ack_err_q <= either_reset & (request_open | (ack_err_q & ~rst_reg));
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q && !either_reset) begin
      ack_rdata_q <= read_from_log_q ? log_rdata : {32'h0, template_rdata};
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_err = ack_err_q;
  assign ack_rdata = ack_rdata_q;

  // CLOCK REQUEST
  // Every control flop above must be clocked back to 0 before the gate
  // closes, or the macros would see a stale enable at the next edge.
  assign clk_en = fetch_req
                | log_wr
                | request_open
                | rst_reg
                | template_enable_q
                | log_enable_q
                | fetch_issued_q
                | fetch_read_q
                | fetch_valid_q
                | read_in_flight;

endmodule
