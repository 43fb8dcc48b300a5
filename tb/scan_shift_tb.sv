`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam logic [CHAINS-1:0] REG_CHAINS = 8'h80;
  localparam real PERIOD_NS = 40.0;
  // reg_clk lags by a quarter period, so a chain that mixes the clocks loses or repeats a bit
  localparam real REG_PHASE_NS = 10.0;
  localparam int RANDOM_MARGIN = 64;
  localparam int REPORTS_PER_CHAIN = 4;

  // ports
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
  logic        res_ready = 1'b0;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pse_top dut (.*);

  int                length [CHAINS];
  logic [CHAINS-1:0] inverted = '0;
  int                longest = 0;
  int                cycles;
  bit                stream [CHAINS][$];
  int                checked [CHAINS];
  int                wrong [CHAINS];
  int                failures = 0;

  function automatic void fail(int chain, string message);
    failures++;
    wrong[chain]++;
    if (wrong[chain] <= REPORTS_PER_CHAIN) begin
      $display("scan shift fault at %0.1f ns: chain %0d: %s", $realtime, chain, message);
    end
  endfunction

  // clocks at 25 MHz
  always #(PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(PERIOD_NS / 2) reg_clk = !reg_clk;
  end

  // shift and compare
  task automatic shift(input bit on_reg_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (REG_CHAINS[chain] == on_reg_clk) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end

      if (on_reg_clk) begin
        @(posedge reg_clk);
        @(negedge reg_clk);
      end else begin
        @(posedge core_clk);
        @(negedge core_clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;

        source = cycle + 1 - length[chain];
        if (REG_CHAINS[chain] != on_reg_clk || source < 0) begin
          continue;
        end
        expected = stream[chain][source] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          fail(chain, $sformatf("scan_out is %b after %0d shifts, expected %b from shift %0d",
                                scan_out[chain], cycle + 1, expected, source + 1));
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] < 2) begin
        fail(chain, $sformatf("has %0d flops, fewer than two", length[chain]));
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    void'($value$plusargs("inverted=%h", inverted));

    // random bits, then flushes of ones and zeros, each longer than every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      repeat (longest + RANDOM_MARGIN) stream[chain].push_back(1'($urandom));
      repeat (longest + 1) stream[chain].push_back(1'b1);
      repeat (longest + 1) stream[chain].push_back(1'b0);
    end
    cycles = stream[0].size();

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != cycles + 1 - length[chain]) begin
        fail(chain, $sformatf("%0d bits checked", checked[chain]));
      end
      if (wrong[chain] > 0) begin
        $display("scan shift fault: chain %0d has %0d of %0d bits wrong", chain, wrong[chain], checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("scan shift passed: %0d chains, %0d shifts, random, ones and zeros seen at every scan_out",
               CHAINS, cycles);
    end else begin
      $error("scan shift failed: %0d faults", failures);
    end
    $finish;
  end

endmodule
