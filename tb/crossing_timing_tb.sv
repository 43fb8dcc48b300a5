`timescale 1ns/1ps

// Measures the crossing's transfers from inside the block, for the table of
// the interface specification's Crossing timing. It counts reg_clk edges and
// prints one line for each transfer, command duration and reset recovery.
module crossing_timing_tb;
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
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

  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_COEF_ADDR = 8'h20;
  localparam bit [7:0] ADDR_COEF_CMD = 8'h25;

  real         period_ns = 8.51;
  real         reg_phase_ns = 0.0;
  int unsigned seed = 1;
  int          steps = 300;
  int unsigned state;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    $display("crossing timing: core_clk %0.3f ns, reg_clk 20 ns from %0.3f ns, seed %0d", period_ns, reg_phase_ns, seed);
  end

  initial forever #(period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #(reg_phase_ns);
    forever #10.0 reg_clk = ~reg_clk;
  end

  initial begin
    #50.0e6;
    $display("crossing timing: FAIL, watchdog");
    $finish;
  end

  function automatic int random(int limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % limit);
  endfunction

  // reg_clk edges and the events on them
  longint edge_count = 0;
  longint last_launch = -1;
  bit     command_in_flight = 1'b0;
  longint busy_from = -1;
  longint pending_from = -1;
  int     pending_kind = 0;
  longint reset_from = -1;
  string  reset_kind = "";
  string  transfer;

  always @(posedge core_clk) begin
    if (dut.u_config_sync.u_core_side.coef_cmd_valid === 1'b1) command_in_flight = 1'b1;
  end

  // values before the edge tell what the edge does
  always @(posedge reg_clk) begin
    edge_count++;
    transfer = "none";
    if (command_in_flight) transfer = "command";
    if (dut.u_config_sync.u_reg_side.arrived === 1'b1 && last_launch >= 0)
      $display("round %s %0d", transfer, edge_count - last_launch);
    if (dut.u_config_sync.launch === 1'b1) begin
      if (last_launch >= 0)
        $display("interval %s %0d", transfer, edge_count - last_launch);
      last_launch = edge_count;
      command_in_flight = 1'b0;
    end
    if (dut.u_regs.command_accept === 1'b1) busy_from = edge_count;
    if (dut.u_regs.ctrl_accept === 1'b1) begin
      pending_from = edge_count;
      pending_kind = dut.u_regs.coef_busy === 1'b1;
    end
  end

  // values after the edge tell what the edge did
  always @(negedge reg_clk) begin
    if (busy_from >= 0 && dut.u_regs.coef_busy === 1'b0) begin
      $display("busy %0d", edge_count - busy_from);
      busy_from = -1;
    end
    if (pending_from >= 0 && dut.u_regs.sync_pending === 1'b0) begin
      if (pending_kind) $display("pending command %0d", edge_count - pending_from);
      else $display("pending plain %0d", edge_count - pending_from);
      pending_from = -1;
    end
    if (reset_kind == "core" && reset_from < 0 && dut.core_running === 1'b1) reset_from = edge_count;
    if (reset_kind == "register" && reset_from < 0 && dut.reg_reset_n === 1'b1) reset_from = edge_count;
    if (reset_from >= 0 && dut.u_regs.sync_pending === 1'b0) begin
      $display("reset %s %0d", reset_kind, edge_count - reset_from);
      reset_from = -1;
      reset_kind = "";
    end
  end

  // register port
  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic wait_stopped();
    bit [31:0] status;
    do access(1'b0, ADDR_STATUS, 0, status); while (status[3:0] !== 4'b0001);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // resets of 80 to 200 ns at any phase, released together
  // The measurement starts once the release is under way, from the edge on
  // which the register side sees the core out of reset or leaves reset itself.
  task automatic reset_pulse(bit core, bit register);
    #(real'(random(20000)) / 1000.0);
    if (core) core_rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    #(80.0 + real'(random(120)));
    if (!register) wait (dut.core_running === 1'b0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    last_launch = -1;
    reset_from = -1;
    reset_kind = register ? "register" : "core";
    wait (reset_kind == "");
  endtask

  initial begin
    bit [31:0] status;
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200.0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_stopped();

    for (int step = 0; step < steps; step++) begin
      idle(random(16));
      case (random(8))
        0, 1, 2: begin
          access(1'b1, ADDR_COEF_ADDR, random(64), status);
          access(1'b1, ADDR_COEF_CMD, random(2) ? 32'h1 : 32'h2, status);
        end
        3, 4: begin
          access(1'b1, ADDR_COEF_CMD, 32'h2, status);
          idle(random(14));
          access(1'b1, ADDR_CTRL, 0, status);
        end
        5: begin
          repeat (8) begin
            access(1'b1, ADDR_CTRL, 0, status);
            wait_stopped();
            idle(random(8));
          end
        end
        6: reset_pulse(1'b1, 1'b0);
        default: reset_pulse(random(2), 1'b1);
      endcase
      wait_stopped();
    end
    $display("crossing timing: done");
    $finish;
  end
endmodule
