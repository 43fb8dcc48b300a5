`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.0;
  localparam real RESET_NS = 80.0;
  localparam int SYNC_STAGES = 2;
  localparam int SETTLE_REG_CYCLES = 24;
  localparam int RUN_REG_CYCLES = 200;
  localparam int ACK_LIMIT = 8;
  localparam int MAX_REPORTS = 20;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [31:0] ID_VALUE = 32'h5053_4532;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0008;
  localparam logic [31:0] STATUS_STOPPED = 32'h0000_0001;

  // ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        reg_rst_n = 1'bx;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [11:0] pix_r = '0;
  logic [11:0] pix_g = '0;
  logic [11:0] pix_b = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [15:0] res_height;
  logic [11:0] res_albedo;
  logic        res_shadow;
  logic        res_sof;
  logic        res_eol;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pse_top dut (.*);

  int failures = 0;
  int core_edges = 0;
  int reg_edges = 0;
  bit core_live = 1'b0;
  bit reg_live = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("reset check fault at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // clocks
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = !reg_clk;
  end

  // resets from an unknown start
  initial begin
    #(REG_PERIOD_NS);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (SYNC_STAGES) @(posedge core_clk);
    core_live = 1'b1;
  end

  initial begin
    wait (reg_rst_n === 1'b1);
    repeat (SYNC_STAGES) @(posedge reg_clk);
    reg_live = 1'b1;
  end

  // outputs at every edge once released
  always @(core_clk) begin
    if (core_live) begin
      core_edges++;
      if ($isunknown({pix_ready, res_valid, res_sof, res_eol})) begin
        fail($sformatf("core control unknown: pix_ready %b res_valid %b res_sof %b res_eol %b",
                       pix_ready, res_valid, res_sof, res_eol));
      end
      if (res_valid === 1'b1 && $isunknown({res_height, res_albedo, res_shadow})) begin
        fail($sformatf("result data unknown while res_valid: height %h albedo %h shadow %b",
                       res_height, res_albedo, res_shadow));
      end
    end
  end

  always @(reg_clk) begin
    if (reg_live) begin
      reg_edges++;
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack unknown: %b", reg_ack));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata unknown while reg_ack: %h", reg_rdata));
      end
    end
  end

  // register reads
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int cycles;

    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%02h", address));
    end

    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after a read of 0x%02h", address));
    end
  endtask

  task automatic expect_register(input string name, input logic [7:0] address,
                                 input logic [31:0] expected, output logic [31:0] data);
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08h, not 0x%08h", name, data, expected));
    end
  endtask

  initial begin
    logic [31:0] status_first;
    logic [31:0] id;
    logic [31:0] status_stopped;

    wait (reg_live);
    expect_register("STATUS after the release", ADDR_STATUS, STATUS_RESET, status_first);
    expect_register("ID", ADDR_ID, ID_VALUE, id);

    // three round trips of the handshake
    repeat (SETTLE_REG_CYCLES) @(posedge reg_clk);
    expect_register("STATUS once stopped", ADDR_STATUS, STATUS_STOPPED, status_stopped);

    wait (reg_edges >= 2 * RUN_REG_CYCLES);
    if (failures == 0) begin
      $display("reset check passed: %0d core and %0d register edges, STATUS 0x%08h then 0x%08h, ID 0x%08h",
               core_edges, reg_edges, status_first, status_stopped, id);
    end else begin
      $error("reset check failed: %0d faults", failures);
    end
    $finish;
  end

endmodule
