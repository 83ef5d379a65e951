// Unit testbench of the register port, the registers and the memory port on both clocks.
module dbd_mem_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbd_pkg::*;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  int   core_cycle = 0;

  initial begin
    forever begin
      #0.4705;
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      core_cycle++;
      #0.4705;
      clk_core = 1'b0;
    end
  end

  // DUT
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst_core;
  logic        rst_reg;
  logic        gclk_mem;
  logic        gclk_regs;
  logic        mem_clk_en;
  logic        regs_clk_en;
  logic        gclk_ingest;
  logic        gclk_lanes;
  logic        gclk_prepath;
  logic        gclk_corr;
  logic        gclk_decision;

  logic        axi_awvalid = 0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = 0;
  logic        axi_wvalid = 0;
  logic        axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0]  axi_wstrb = 0;
  logic        axi_bvalid;
  logic        axi_bready = 0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 0;
  logic        axi_arready;
  logic [11:0] axi_araddr = 0;
  logic        axi_rvalid;
  logic        axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        reg_wr;
  logic [5:0]  reg_waddr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic [5:0]  reg_raddr;
  logic [31:0] reg_rdata;
  logic        axi_pending;
  logic        req_toggle;
  logic [1:0]  req_kind;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_err;
  logic [63:0] ack_rdata;
  cfg_t        cfg;

  logic        fetch_req;
  logic [7:0]  fetch_addr = 0;
  logic        fetch_valid;
  logic [31:0] fetch_data;
  logic        log_wr;
  logic [6:0]  log_addr;
  logic [63:0] log_data;
  logic        log_clear;

  logic        seg_open = 0;
  logic [6:0]  log_wptr = 7'h55;
  logic [15:0] log_ovf = 16'h1234;
  logic        log_wrapped = 1;
  logic [15:0] stream_err_count = 16'hBEEF;

  dbd_reset_sync u_rst_core_sync (
    .clk        (clk_core),
    .rst_n_async(rst_core_n),
    .rst        (rst_core)
  );

  dbd_reset_sync u_rst_reg_sync (
    .clk        (clk_reg),
    .rst_n_async(rst_reg_n),
    .rst        (rst_reg)
  );

  dbd_clock_ctrl u_clock_ctrl (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .test_mode      (test_mode),
    .rst_core       (rst_core),
    .rst_reg        (rst_reg),
    .ingest_clk_en  (1'b0),
    .lanes_clk_en   (1'b0),
    .prepath_clk_en (1'b0),
    .corr_clk_en    (1'b0),
    .decision_clk_en(1'b0),
    .mem_clk_en     (mem_clk_en),
    .regs_clk_en    (regs_clk_en),
    .gclk_ingest    (gclk_ingest),
    .gclk_lanes     (gclk_lanes),
    .gclk_prepath   (gclk_prepath),
    .gclk_corr      (gclk_corr),
    .gclk_decision  (gclk_decision),
    .gclk_mem       (gclk_mem),
    .gclk_regs      (gclk_regs)
  );

  dbd_axi u_axi (
    .clk        (clk_reg),
    .rst        (rst_reg),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .reg_wr     (reg_wr),
    .reg_waddr  (reg_waddr),
    .reg_wdata  (reg_wdata),
    .reg_wstrb  (reg_wstrb),
    .reg_raddr  (reg_raddr),
    .reg_rdata  (reg_rdata),
    .req_toggle (req_toggle),
    .req_kind   (req_kind),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_err    (ack_err),
    .ack_rdata  (ack_rdata),
    .pending    (axi_pending)
  );

  dbd_regs #(
    .CORR_LANES(8)
  ) u_regs (
    .clk             (gclk_regs),
    .rst             (rst_reg),
    .reg_wr          (reg_wr),
    .reg_waddr       (reg_waddr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_raddr       (reg_raddr),
    .reg_rdata       (reg_rdata),
    .axi_pending     (axi_pending),
    .core_in_reset   (rst_core),
    .seg_open        (seg_open),
    .log_wptr        (log_wptr),
    .log_ovf         (log_ovf),
    .log_wrapped     (log_wrapped),
    .stream_err_count(stream_err_count),
    .cfg             (cfg),
    .clk_en          (regs_clk_en)
  );

  dbd_mem_port u_mem_port (
    .clk        (gclk_mem),
    .rst        (rst_core),
    .rst_reg    (rst_reg),
    .fetch_req  (fetch_req),
    .fetch_addr (fetch_addr),
    .fetch_valid(fetch_valid),
    .fetch_data (fetch_data),
    .log_wr     (log_wr),
    .log_addr   (log_addr),
    .log_data   (log_data),
    .log_clear  (log_clear),
    .req_toggle (req_toggle),
    .req_kind   (req_kind),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_err    (ack_err),
    .ack_rdata  (ack_rdata),
    .clk_en     (mem_clk_en)
  );

  // CHECKING
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at core cycle %0d: %s", core_cycle, text);
    if (errors > 20) begin
      $display("UNIT FAIL");
      $finish;
    end
  endtask

  // MACRO MONITORS
  // Every access at the template and log macro pins is counted at the
  // macro's own clock edge.
  int          template_writes = 0;
  int          template_reads = 0;
  int          log_writes = 0;
  int          log_reads = 0;
  int          log_clears = 0;
  logic [7:0]  last_template_write_addr;
  logic [31:0] last_template_write_data;
  logic [31:0] template_shadow [256];
  logic [63:0] log_shadow [128];

  always @(posedge gclk_mem) begin
    if (u_mem_port.template_enable_q === 1'b1) begin
      if (u_mem_port.template_write_q === 1'b1) begin
        template_writes++;
        last_template_write_addr = u_mem_port.template_addr_q;
        last_template_write_data = u_mem_port.template_wdata_q;
        template_shadow[u_mem_port.template_addr_q] = u_mem_port.template_wdata_q;
      end
      else begin
        template_reads++;
      end
    end
    if (u_mem_port.log_enable_q === 1'b1) begin
      if (u_mem_port.log_write_q === 1'b1) begin
        log_writes++;
        log_shadow[u_mem_port.log_addr_q] = u_mem_port.log_wdata_q;
      end
      else begin
        log_reads++;
      end
    end
  end

  always @(posedge clk_core) begin
    if (log_clear === 1'b1) begin
      log_clears++;
      if (log_wr !== 1'b0) begin
        fail("log_clear together with log_wr");
      end
    end
    if (log_clear === 1'bx || fetch_valid === 1'bx || mem_clk_en === 1'bx) begin
      if (!rst_core && !rst_reg) begin
        fail("unknown control output of the memory port");
      end
    end
  end

  // FETCH CHECK
  // fetch_valid must rise exactly two edges after the edge that samples
  // fetch_req, with the word that the macro held at its read edge. A core
  // reset at any of those edges cancels the fetch.
  bit          fetch_check_on = 0;
  int          fetches_checked = 0;
  logic [2:0]  fetch_sampled = '0;
  logic [2:0]  reset_sampled = '0;
  logic [7:0]  fetch_word [3];
  logic [31:0] fetch_expect [3];
  logic        rst_core_seen = 1'b1;

  always @(posedge clk_core) begin
    fetch_sampled = {fetch_sampled[1:0], fetch_req};
    reset_sampled = {reset_sampled[1:0], rst_core_seen};
    fetch_word[2] = fetch_word[1];
    fetch_word[1] = fetch_word[0];
    fetch_word[0] = fetch_addr;
    fetch_expect[2] = fetch_expect[1];
    fetch_expect[1] = fetch_expect[0];
    #0.2;
    rst_core_seen = rst_core;
    if (fetch_check_on) begin
      if ((fetch_sampled[2] & ~|reset_sampled) !== fetch_valid) begin
        fail($sformatf("fetch_valid %b, expected %b", fetch_valid, fetch_sampled[2] & ~|reset_sampled));
      end
      else if (fetch_valid && fetch_data !== fetch_expect[2]) begin
        fail($sformatf("fetch word %0d read %h, expected %h", fetch_word[2], fetch_data, fetch_expect[2]));
      end
      else if (fetch_valid) begin
        fetches_checked++;
      end
    end
  end

  // The macro reads one edge after sampling, so the word is taken between.
  always @(negedge clk_core) begin
    fetch_expect[0] = u_mem_port.u_template_ram.u_macro.memory[fetch_word[0]];
  end

  // AXI MASTER
  // The master drops its valids and any transfer in progress when the
  // synchronized register reset is seen, as a fabric sharing rst_reg_n would.
  localparam int AXI_TIMEOUT = 400;
  bit abort_on_reset = 1;

  task automatic reg_step();
    @(posedge clk_reg);
    #0.1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    bit address_done = 0;
    bit data_done = 0;
    int wait_count = 0;
    bit aborted = 0;
    completed = 0;
    response = 2'bxx;
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1;
    while (!completed && wait_count < AXI_TIMEOUT) begin
      @(posedge clk_reg);
      if (rst_reg && abort_on_reset) begin
        aborted = 1;
        break;
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1;
      end
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        completed = 1;
      end
      #0.1;
      if (address_done) begin
        axi_awvalid = 0;
      end
      if (data_done) begin
        axi_wvalid = 0;
      end
      wait_count++;
    end
    #0.1;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    if (!completed && !aborted) begin
      fail($sformatf("write to %h timed out", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int wait_count = 0;
    bit aborted = 0;
    completed = 0;
    response = 2'bxx;
    data = 'x;
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    while (!completed && wait_count < AXI_TIMEOUT) begin
      @(posedge clk_reg);
      if (rst_reg && abort_on_reset) begin
        aborted = 1;
        break;
      end
      if (axi_rvalid && axi_rready) begin
        response = axi_rresp;
        data = axi_rdata;
        completed = 1;
      end
      #0.1;
      if (axi_arvalid && axi_arready) begin
        axi_arvalid = 0;
      end
      wait_count++;
    end
    #0.1;
    axi_arvalid = 0;
    axi_rready = 0;
    if (!completed && !aborted) begin
      fail($sformatf("read of %h timed out", address));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (completed && response !== expected) begin
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && (response !== expected || data !== expected_data)) begin
      fail($sformatf("read of %h gave %h %b, expected %h %b", address, data, response, expected_data, expected));
    end
  endtask

  // RESET CONTROL
  task automatic core_steps(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_out_of_reset();
    while (rst_core || rst_reg) begin
      core_steps(1);
    end
    reg_step();
  endtask

  // CORE STIMULUS
  // Random fetches and log writes, as the datapath would issue them,
  // switched on for the collision tests. They stop while the core is in reset.
  bit          datapath_traffic = 0;
  int          fetch_percent = 30;
  int          log_percent = 20;
  logic        traffic_log_wr = 0;
  logic [6:0]  traffic_log_addr = 0;
  logic [63:0] traffic_log_data = 0;
  logic        manual_log_wr = 0;
  logic [6:0]  manual_log_addr = 0;
  logic [63:0] manual_log_data = 0;

  assign log_wr = traffic_log_wr | manual_log_wr;
  assign log_addr = manual_log_wr ? manual_log_addr : traffic_log_addr;
  assign log_data = manual_log_wr ? manual_log_data : traffic_log_data;

  bit block_fetch = 0;
  logic traffic_fetch_req = 0;

  assign fetch_req = traffic_fetch_req | (block_fetch & ~rst_core);

  always @(posedge clk_core) begin
    #0.1;
    traffic_fetch_req = 0;
    traffic_log_wr = 0;
    if (datapath_traffic && !rst_core) begin
      if ($urandom_range(99) < fetch_percent) begin
        traffic_fetch_req = 1;
        fetch_addr = 8'($urandom_range(255));
      end
      if ($urandom_range(99) < log_percent) begin
        traffic_log_wr = 1;
        traffic_log_addr = 7'($urandom_range(127));
        traffic_log_data = {$urandom, $urandom};
      end
    end
  end

  // TESTS
  task automatic test_registers();
    expect_read(12'h0FC, 32'h0DBD0008, RESP_OKAY);
    expect_read(12'h000, 32'h000000F0, RESP_OKAY);
    expect_read(12'h008, 32'h00400318, RESP_OKAY);
    expect_read(12'h00C, 32'd32, RESP_OKAY);
    expect_read(12'h010, 32'd256, RESP_OKAY);
    expect_read(12'h014, 32'd512, RESP_OKAY);
    expect_read(12'h018, 32'd128, RESP_OKAY);
    expect_read(12'h01C, 32'd128, RESP_OKAY);
    expect_read(12'h020, 32'd4, RESP_OKAY);
    expect_read(12'h024, 32'd0, RESP_OKAY);
    expect_read(12'h004, 32'h4, RESP_OKAY);
    expect_read(12'h028, 32'h55, RESP_OKAY);
    expect_read(12'h02C, 32'h1234, RESP_OKAY);
    expect_read(12'h030, 32'hBEEF, RESP_OKAY);
    expect_read(12'h034, 32'h0, RESP_OKAY);
    expect_read(12'h040, 32'h0, RESP_OKAY);

    expect_write(12'h008, 32'hFFFF_FFFF, 4'b0100, RESP_OKAY);
    expect_read(12'h008, 32'h00FF0318, RESP_OKAY);
    expect_write(12'h008, 32'hFFFF_FFFF, 4'b1000, RESP_OKAY);
    expect_read(12'h008, 32'h0FFF0318, RESP_OKAY);
    expect_write(12'h008, 32'h0000_0105, 4'b0011, RESP_OKAY);
    expect_read(12'h008, 32'h0FFF0105, RESP_OKAY);
    expect_write(12'h000, 32'h0000_0023, 4'b0001, RESP_OKAY);
    expect_read(12'h000, 32'h00000023, RESP_OKAY);
    if (cfg.enable !== 1'b1 || cfg.en_sl !== 1'b1 || cfg.en_ee !== 1'b0 || cfg.log_flagged_only !== 1'b1) begin
      fail("CTRL fields do not reach cfg");
    end
    expect_write(12'h024, 32'h0000_2A15, 4'b0011, RESP_OKAY);
    expect_read(12'h024, 32'h00002A15, RESP_OKAY);
    if (cfg.rot_base !== 6'h15 || cfg.rot_len_m1 !== 6'h2A || cfg.nf_init !== 12'hFFF) begin
      fail("ROT_CFG or NF_CFG fields do not reach cfg");
    end
    expect_write(12'h010, 32'h0000_ABCD, 4'b0010, RESP_OKAY);
    expect_read(12'h010, 32'h0000AB00, RESP_OKAY);
    expect_write(12'h0FC, 32'h0, 4'hF, RESP_OKAY);
    expect_read(12'h0FC, 32'h0DBD0008, RESP_OKAY);

    expect_write(12'h100, 32'h0, 4'hF, RESP_DECERR);
    expect_read(12'h3FC, 32'h0, RESP_DECERR);
    expect_write(12'hC00, 32'h0, 4'hF, RESP_DECERR);
    expect_read(12'hFFC, 32'h0, RESP_DECERR);
    expect_write(12'h800, 32'h0, 4'hF, RESP_SLVERR);
    expect_write(12'h404, 32'h1, 4'h7, RESP_SLVERR);
    if (template_writes != 0) begin
      fail("a refused template write reached the macro");
    end
  endtask

  task automatic test_templates();
    logic [31:0] data;
    for (int word = 0; word < 256; word++) begin
      data = {8'(word), 8'(~word), 8'(word * 3), 8'(word + 1)};
      expect_write(12'h400 + 12'(4 * word), data, 4'hF, RESP_OKAY);
    end
    for (int word = 0; word < 256; word += 17) begin
      data = {8'(word), 8'(~word), 8'(word * 3), 8'(word + 1)};
      expect_read(12'h400 + 12'(4 * word), data, RESP_OKAY);
    end
    if (template_writes != 256) begin
      fail($sformatf("%0d template writes at the macro, expected 256", template_writes));
    end
  endtask

  task automatic test_log();
    int reads_before;
    // Fill the log through the datapath port.
    for (int record = 0; record < 128; record++) begin
      @(posedge clk_core);
      #0.1;
      manual_log_wr = 1;
      manual_log_addr = 7'(record);
      manual_log_data = {8'hA0, 8'(record), 16'h1111, 8'hB0, 8'(record), 16'h2222};
      @(posedge clk_core);
      #0.1;
      manual_log_wr = 0;
    end
    expect_read(12'h800 + 12'(8 * 5), {8'hB0, 8'd5, 16'h2222}, RESP_OKAY);
    // The high word of the latched record comes from the latch.
    reads_before = log_reads;
    @(posedge clk_core);
    #0.1;
    manual_log_wr = 1;
    manual_log_addr = 7'd5;
    manual_log_data = 64'hDDDD_DDDD_EEEE_EEEE;
    @(posedge clk_core);
    #0.1;
    manual_log_wr = 0;
    expect_read(12'h804 + 12'(8 * 5), {8'hA0, 8'd5, 16'h1111}, RESP_OKAY);
    if (log_reads != reads_before) begin
      fail("a latched high word read the macro");
    end
    expect_read(12'h804 + 12'(8 * 9), {8'hA0, 8'd9, 16'h1111}, RESP_OKAY);
    expect_read(12'h800 + 12'(8 * 5), 32'hEEEE_EEEE, RESP_OKAY);
    expect_read(12'h804 + 12'(8 * 5), 32'hDDDD_DDDD, RESP_OKAY);
    // LOG_CLEAR pulses once for a write of 1, never for a write of 0.
    log_clears = 0;
    expect_write(12'h034, 32'h0, 4'hF, RESP_OKAY);
    expect_write(12'h034, 32'h1, 4'h2, RESP_OKAY);
    if (log_clears != 0) begin
      fail("LOG_CLEAR pulsed without a write of 1");
    end
    expect_write(12'h034, 32'h1, 4'h1, RESP_OKAY);
    if (log_clears != 1) begin
      fail($sformatf("LOG_CLEAR pulsed %0d times", log_clears));
    end
  endtask

  // Every fetch and log write is served in its own cycle while AXI template
  // and log traffic waits for free cycles.
  task automatic test_collisions();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int template_writes_before;
    fetch_check_on = 1;
    datapath_traffic = 1;
    fetch_percent = 60;
    log_percent = 60;
    for (int round = 0; round < 200; round++) begin
      int word = $urandom_range(255);
      template_writes_before = template_writes;
      data = $urandom;
      axi_write(12'h400 + 12'(4 * word), data, 4'hF, response, completed);
      if (response !== RESP_OKAY || template_shadow[word] !== data || template_writes != template_writes_before + 1) begin
        fail($sformatf("template write %0d under fetch traffic", word));
      end
      axi_read(12'h400 + 12'(4 * word), data, response, completed);
      if (response !== RESP_OKAY || data !== template_shadow[word]) begin
        fail($sformatf("template read %0d under fetch traffic", word));
      end
      word = $urandom_range(127);
      axi_read(12'h800 + 12'(8 * word), data, response, completed);
      if (response !== RESP_OKAY) begin
        fail("log read under log traffic");
      end
    end
    // LOG_CLEAR under log traffic never pulses with a log write.
    log_clears = 0;
    for (int round = 0; round < 40; round++) begin
      expect_write(12'h034, 32'h1, 4'h1, RESP_OKAY);
    end
    if (log_clears != 40) begin
      fail($sformatf("%0d log clears for 40 writes", log_clears));
    end

    // A write and a read that both need the core: the write goes first.
    for (int round = 0; round < 20; round++) begin
      logic [31:0] written;
      logic [1:0] write_response;
      bit write_completed;
      int word = $urandom_range(255);
      written = $urandom;
      fork
        axi_write(12'h400 + 12'(4 * word), written, 4'hF, write_response, write_completed);
        axi_read(12'h400 + 12'(4 * word), data, response, completed);
      join
      if (data !== written || response !== RESP_OKAY || write_response !== RESP_OKAY) begin
        fail($sformatf("read beside a write returned %h, expected %h", data, written));
      end
    end

    // A fetch stream of 100% still lets nothing through, and the access
    // completes as soon as the stream pauses.
    fetch_percent = 100;
    fork
      axi_read(12'h400, data, response, completed);
      begin
        core_steps(60);
        fetch_percent = 0;
      end
    join
    if (!completed || response !== RESP_OKAY || data !== template_shadow[0]) begin
      fail("template read after a full fetch stream");
    end
    datapath_traffic = 0;
    fetch_percent = 30;
    log_percent = 20;
    core_steps(4);
    fetch_check_on = 0;
    if (fetches_checked < 1000) begin
      fail($sformatf("only %0d fetches checked", fetches_checked));
    end
  endtask

  // RESET DURING A TEMPLATE WRITE
  // The reset input falls at a chosen core cycle before or after the write
  // is presented and is held for exactly its minimum length.
  int outcome_okay = 0;
  int outcome_slverr = 0;
  int outcome_dropped_written = 0;
  int outcome_dropped_unwritten = 0;
  string outcome_code;

  task automatic set_parity(input bit parity);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    if (u_axi.req_toggle_q !== parity) begin
      axi_read(12'h400, data, response, completed);
    end
    if (u_axi.req_toggle_q !== parity) begin
      fail("could not set the request toggle");
    end
  endtask

  task automatic reset_during_write(input bit core_reset, input bit parity, input int offset, input int block_cycles = 0,
                                    input bit both_resets = 0);
    int word;
    logic [31:0] old_data;
    logic [31:0] new_data;
    logic [1:0] response;
    bit completed;
    int writes_before;
    int reads_before;
    int clears_before;
    logic [31:0] read_data;
    bit traffic_saved;
    int start_cycle;

    start_cycle = core_cycle;
    word = $urandom_range(255);
    new_data = $urandom;
    set_parity(parity);
    old_data = template_shadow[word];
    if (old_data === new_data) begin
      new_data = ~new_data;
    end
    writes_before = template_writes;
    clears_before = log_clears;

    fork
      if (block_cycles > 0) begin
        logic toggle_before;
        toggle_before = u_axi.req_toggle_q;
        while (u_axi.req_toggle_q === toggle_before && core_cycle < start_cycle + 80) begin
          @(posedge clk_core);
          #0.2;
        end
        repeat (block_cycles) begin
          block_fetch = 1;
          @(posedge clk_core);
          #0.2;
        end
        block_fetch = 0;
      end
      begin
        if (offset < 0) begin
          core_steps(-offset);
        end
        axi_write(12'h400 + 12'(4 * word), new_data, 4'hF, response, completed);
      end
      begin
        if (offset > 0) begin
          core_steps(offset);
        end
        if (core_reset) begin
          rst_core_n = 0;
          core_steps(8);
          rst_core_n = 1;
        end
        else if (both_resets) begin
          reg_step();
          rst_core_n = 0;
          rst_reg_n = 0;
          fork
            begin
              core_steps(8);
              rst_core_n = 1;
            end
            begin
              repeat (4) reg_step();
              rst_reg_n = 1;
            end
          join
        end
        else begin
          reg_step();
          rst_reg_n = 0;
          repeat (4) reg_step();
          rst_reg_n = 1;
        end
      end
    join

    wait_out_of_reset();
    core_steps(4);

    if (completed && response === RESP_OKAY) begin
      outcome_okay++;
      outcome_code = "O";
      if (template_writes != writes_before + 1 || template_shadow[word] !== new_data) begin
        fail($sformatf("OKAY without the write (reset %0d parity %0d offset %0d)", core_reset, parity, offset));
      end
    end
    else if (completed && response === RESP_SLVERR) begin
      outcome_slverr++;
      outcome_code = "S";
      if (template_writes != writes_before || template_shadow[word] !== old_data) begin
        fail($sformatf("SLVERR with an effect (reset %0d parity %0d offset %0d)", core_reset, parity, offset));
      end
    end
    else if (completed) begin
      fail($sformatf("response %b (reset %0d parity %0d offset %0d)", response, core_reset, parity, offset));
    end
    else if (core_reset) begin
      fail($sformatf("no response under the core reset (parity %0d offset %0d)", parity, offset));
    end
    else if (template_writes == writes_before) begin
      outcome_dropped_unwritten++;
      outcome_code = "n";
    end
    else if (template_writes == writes_before + 1 && template_shadow[word] === new_data) begin
      outcome_dropped_written++;
      outcome_code = "w";
    end
    else begin
      fail($sformatf("dropped write with a wrong effect (parity %0d offset %0d)", parity, offset));
    end
    if (log_clears != clears_before) begin
      fail("a reset created a log clear");
    end

    // Nothing reaches the macros while idle after the reset.
    traffic_saved = datapath_traffic;
    datapath_traffic = 0;
    core_steps(3);
    writes_before = template_writes;
    reads_before = template_reads + log_reads;
    core_steps(24);
    if (template_writes != writes_before || template_reads + log_reads != reads_before) begin
      fail($sformatf("spurious macro access after the reset (reset %0d parity %0d offset %0d)", core_reset, parity, offset));
    end
    datapath_traffic = traffic_saved;

    // The next accesses complete normally and see the outcome.
    expect_read(12'h400 + 12'(4 * word), template_shadow[word], RESP_OKAY);
    new_data = $urandom;
    expect_write(12'h400 + 12'(4 * word), new_data, 4'hF, RESP_OKAY);
    expect_read(12'h400 + 12'(4 * word), new_data, RESP_OKAY);
    if (template_shadow[word] !== new_data) begin
      fail("write after the reset did not land");
    end
    if (core_reset) begin
      axi_read(12'h000, read_data, response, completed);
      if (read_data !== 32'h00000023) begin
        fail("a core reset changed a register");
      end
    end
  endtask

  // ACCESS RIGHT AFTER A RESET
  // A write presented before the reset ends is taken as soon as AWREADY
  // first rises, which is the third clk_reg edge after rst_reg_n rises.
  task automatic first_access_after_reset(input bit core_reset);
    int edges;
    logic [1:0] response;
    bit completed;
    if (core_reset) begin
      rst_core_n = 0;
      core_steps(8);
      rst_core_n = 1;
      // The first template access after the core reset ends succeeds.
      core_steps(2);
      expect_write(12'h400, 32'h5A5A_0001, 4'hF, RESP_OKAY);
      expect_read(12'h400, 32'h5A5A_0001, RESP_OKAY);
    end
    else begin
      reg_step();
      rst_reg_n = 0;
      repeat (4) reg_step();
      rst_reg_n = 1;
      edges = 0;
      abort_on_reset = 0;
      fork
        axi_write(12'h000, 32'h0000_0001, 4'h1, response, completed);
        begin
          while (!axi_awready) begin
            @(posedge clk_reg);
            #0.1;
            edges++;
          end
        end
      join
      abort_on_reset = 1;
      if (edges != 3) begin
        fail($sformatf("AWREADY rose at edge %0d after the reset", edges));
      end
      if (!completed || response !== RESP_OKAY || cfg.enable !== 1'b1) begin
        fail("first register write after the register reset");
      end
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    for (int word = 0; word < 256; word++) begin
      template_shadow[word] = u_mem_port.u_template_ram.u_macro.memory[word];
    end
    core_steps(10);
    rst_core_n = 1;
    rst_reg_n = 1;
    // Ready outputs are low until the third edge.
    repeat (2) @(posedge clk_reg);
    #0.1;
    if (axi_awready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      fail("AXI outputs active before the third edge");
    end
    @(posedge clk_reg);
    #0.1;
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
      fail("AXI ready outputs low after the third edge");
    end

    // A random power-up state may access a macro before the reset acts.
    template_writes = 0;
    template_reads = 0;
    log_writes = 0;
    log_reads = 0;
    log_clears = 0;
    for (int word = 0; word < 256; word++) begin
      template_shadow[word] = u_mem_port.u_template_ram.u_macro.memory[word];
    end

    test_registers();
    test_templates();
    test_log();
    test_collisions();
    $display("basic tests done at core cycle %0d, %0d fetches checked", core_cycle, fetches_checked);

    // Reset each domain alone, then both together, at the minimum length,
    // from before the write is presented to after its response, for both
    // toggle values. Codes: O OKAY and written, S SLVERR and not written,
    // w and n dropped by the register reset, written or not.
    for (int core_reset = 0; core_reset < 2; core_reset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        string row;
        row = "";
        for (int offset = -12; offset < 24; offset++) begin
          outcome_code = "?";
          reset_during_write(core_reset[0], parity[0], offset);
          row = {row, outcome_code};
          if (!core_reset) begin
            expect_write(12'h000, 32'h0000_0023, 4'h1, RESP_OKAY);
          end
        end
        $display("%s reset, toggle %0d, offsets -12 to 23: %s", core_reset ? "core" : "register", parity, row);
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      string row;
      row = "";
      for (int offset = -12; offset < 24; offset++) begin
        outcome_code = "?";
        reset_during_write(1'b0, parity[0], offset, 0, 1'b1);
        row = {row, outcome_code};
        expect_write(12'h000, 32'h0000_0023, 4'h1, RESP_OKAY);
      end
      $display("  both resets, toggle %0d, offsets -12 to 23: %s", parity, row);
    end
    $display("reset outcomes: OKAY %0d, SLVERR %0d, dropped and written %0d, dropped and not written %0d",
             outcome_okay, outcome_slverr, outcome_dropped_written, outcome_dropped_unwritten);

    // A fetch that holds the core request back makes the acknowledge fall on
    // either phase of clk_reg.
    fetch_check_on = 1;
    for (int block_cycles = 1; block_cycles < 4; block_cycles++) begin
      string row;
      row = "";
      for (int offset = -12; offset < 24; offset++) begin
        outcome_code = "?";
        reset_during_write(1'b1, offset[0], offset, block_cycles);
        row = {row, outcome_code};
      end
      $display("core reset, fetch holding the request %0d cycles, offsets -12 to 23: %s", block_cycles, row);
    end
    fetch_check_on = 0;

    // The same under datapath traffic, with random offsets.
    fetch_check_on = 1;
    datapath_traffic = 1;
    for (int trial = 0; trial < 200; trial++) begin
      reset_during_write(trial[0], trial[1], $urandom_range(35) - 12);
      if (!trial[0]) begin
        expect_write(12'h000, 32'h0000_0023, 4'h1, RESP_OKAY);
      end
    end
    datapath_traffic = 0;
    core_steps(4);
    fetch_check_on = 0;
    $display("%0d fetches checked", fetches_checked);
    $display("reset outcomes with traffic: OKAY %0d, SLVERR %0d, dropped and written %0d, dropped and not written %0d",
             outcome_okay, outcome_slverr, outcome_dropped_written, outcome_dropped_unwritten);

    first_access_after_reset(1);
    first_access_after_reset(0);

    // Template access while the core is held in reset answers SLVERR.
    rst_core_n = 0;
    core_steps(8);
    begin
      int writes_before;
      writes_before = template_writes;
      expect_write(12'h404, 32'h1234_5678, 4'hF, RESP_SLVERR);
      expect_read(12'h404, 32'h0, RESP_SLVERR);
      expect_read(12'h800, 32'h0, RESP_SLVERR);
      expect_write(12'h034, 32'h1, 4'h1, RESP_SLVERR);
      expect_read(12'h004, 32'h1, RESP_OKAY);
      expect_read(12'h028, 32'h0, RESP_OKAY);
      expect_write(12'h00C, 32'h0000_0011, 4'h1, RESP_OKAY);
      expect_read(12'h00C, 32'h11, RESP_OKAY);
      if (template_writes != writes_before) begin
        fail("template write under the core reset reached the macro");
      end
    end
    rst_core_n = 1;
    core_steps(4);
    expect_read(12'h404, template_shadow[1], RESP_OKAY);

    // Idle: the memory port clock stays off with no traffic.
    begin
      int gated_edges;
      int idle_cycles;
      gated_edges = 0;
      idle_cycles = 0;
      core_steps(8);
      repeat (200) begin
        @(posedge clk_core);
        idle_cycles++;
        if (gclk_mem === 1'b1) begin
          gated_edges++;
        end
      end
      if (gated_edges != 0) begin
        fail($sformatf("memory port clock ran %0d of %0d idle cycles", gated_edges, idle_cycles));
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end
    else begin
      $display("UNIT FAIL with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("UNIT FAIL on the watchdog");
    $finish;
  end

endmodule
