module pse_regs
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         core_running,
  output config_t      cfg,
  output logic         run,
  output logic         abort_toggle,
  output logic         coef_toggle,
  output coef_cmd_t    coef_cmd,
  input  logic         launch,
  input  logic         answer,
  input  logic         answer_idle,
  input  line_errors_t answer_errors,
  input  logic         answer_coef_done,
  input  logic [127:0] answer_coef_word
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4532;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_WIDTH      = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT     = 8'h05;
  localparam logic [7:0] ADDR_ZONE_X01   = 8'h06;
  localparam logic [7:0] ADDR_ZONE_X2    = 8'h07;
  localparam logic [7:0] ADDR_ZONE_Y01   = 8'h08;
  localparam logic [7:0] ADDR_ZONE_Y2    = 8'h09;
  localparam logic [7:0] ADDR_THRESH     = 8'h0A;
  localparam logic [7:0] ADDR_DARK       = 8'h0B;
  localparam logic [7:0] ADDR_NZ_MIN     = 8'h0C;
  localparam logic [7:0] ADDR_LEAK_SHIFT = 8'h0D;
  localparam logic [7:0] ADDR_RELAX_W01  = 8'h0E;
  localparam logic [7:0] ADDR_RELAX_W2   = 8'h0F;
  localparam logic [7:0] ADDR_FWD0       = 8'h10;
  localparam logic [7:0] ADDR_FWD8       = 8'h18;
  localparam logic [7:0] ADDR_COEF_ADDR  = 8'h20;
  localparam logic [7:0] ADDR_COEF_DATA0 = 8'h21;
  localparam logic [7:0] ADDR_COEF_DATA3 = 8'h24;
  localparam logic [7:0] ADDR_COEF_CMD   = 8'h25;

  localparam logic [8:0][11:0] FWD_RESET = {
    CONFIG_RESET.fwd8, CONFIG_RESET.fwd7, CONFIG_RESET.fwd6,
    CONFIG_RESET.fwd5, CONFIG_RESET.fwd4, CONFIG_RESET.fwd3,
    CONFIG_RESET.fwd2, CONFIG_RESET.fwd1, CONFIG_RESET.fwd0
  };

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD
  } port_state_t;

  // port samples
  logic        req_sample;
  logic        write_sample;
  logic [7:0]  addr_sample;
  logic [31:0] wdata_sample;
  port_state_t port_state;

  // access decode
  logic        access;
  logic        write;
  logic        is_ctrl;
  logic        is_status;
  logic        is_config;
  logic        is_coef_reg;
  logic        is_coef_cmd;
  logic        stopped;
  logic        refuse;
  logic        accept;
  logic        ctrl_accept;
  logic        command_accept;
  logic        read_done;
  logic [14:8] status_clear;
  logic [31:0] read_value;
  logic [31:0] status_value;

  // register file
  logic [24:4]       config_write;
  logic [24:4]       config_clk;
  logic [10:0]       width;
  logic [11:0]       height;
  logic [10:0]       zone_x0;
  logic [10:0]       zone_x1;
  logic [10:0]       zone_x2;
  logic [11:0]       zone_y0;
  logic [11:0]       zone_y1;
  logic [11:0]       zone_y2;
  logic [7:0]        thresh_r;
  logic [7:0]        thresh_g;
  logic [7:0]        thresh_b;
  logic [13:0]       dark;
  logic [13:0]       nz_min;
  logic [3:0]        leak_shift;
  logic [8:0]        relax_w0;
  logic [8:0]        relax_w1;
  logic [8:0]        relax_w2;
  logic [8:0][11:0]  fwd;
  logic [5:0]        coef_addr;
  logic [3:0][31:0]  coef_data;
  logic              coef_addr_clk;
  logic [3:0]        coef_data_write;
  logic [3:0]        coef_data_clk;
  logic              command_clk;
  logic              rdata_clk;

  // status
  logic idle_seen;
  logic coef_busy;
  logic dirty;
  logic outstanding;
  logic sync_pending;
  logic core_reset_seen;
  logic refused;
  logic coef_refused;
  logic short_line;
  logic long_line;
  logic early_sof;
  logic no_sof;

  // port samples and handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sample   <= 1'b0;
      write_sample <= 1'b0;
      addr_sample  <= 8'd0;
      wdata_sample <= 32'd0;
    end else begin
      req_sample   <= reg_req;
      write_sample <= reg_write;
      addr_sample  <= reg_addr;
      wdata_sample <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack    <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (req_sample) begin
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          reg_ack    <= 1'b1;
          port_state <= PORT_HOLD;
        end

        PORT_HOLD: begin
          if (!req_sample) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          reg_ack    <= 1'b0;
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // decode and refusals
  assign access      = (port_state == PORT_IDLE) && req_sample;
  assign write       = access && write_sample;
  assign is_ctrl     = (addr_sample == ADDR_CTRL);
  assign is_status   = (addr_sample == ADDR_STATUS);
  assign is_config   = (addr_sample >= ADDR_WIDTH) && (addr_sample <= ADDR_FWD8);
  assign is_coef_reg = (addr_sample >= ADDR_COEF_ADDR) && (addr_sample <= ADDR_COEF_DATA3);
  assign is_coef_cmd = (addr_sample == ADDR_COEF_CMD);

  assign sync_pending = dirty || outstanding;
  assign stopped      = !run && idle_seen && core_running && !sync_pending;

  assign refuse = write
               && ((!stopped && (is_config || is_coef_reg || is_coef_cmd))
                || (is_coef_cmd && coef_busy)
                || (is_ctrl && !core_running));

  assign accept         = write && !refuse;
  assign ctrl_accept    = accept && is_ctrl;
  assign command_accept = accept && is_coef_cmd && (wdata_sample[0] || wdata_sample[1]);
  assign status_clear   = (accept && is_status) ? wdata_sample[14:8] : 7'd0;

  assign read_done = core_running
                  && answer
                  && coef_busy
                  && (answer_coef_done == coef_toggle)
                  && !coef_cmd.write;

  // gates of registers with a reset stay open during reset, so a reset held
  // from power-up reaches them in an event-driven simulation too
  for (genvar address = 4; address <= 24; address++) begin : g_config_write
    assign config_write[address] = accept && (addr_sample == 8'(address));

    pse_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[address] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk[address])
    );
  end

  // configuration words
  always_ff @(posedge config_clk[ADDR_WIDTH[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      width <= CONFIG_RESET.width;
    end else begin
      width <= wdata_sample[10:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_HEIGHT[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      height <= CONFIG_RESET.height;
    end else begin
      height <= wdata_sample[11:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_ZONE_X01[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      zone_x0 <= CONFIG_RESET.zone_x0;
      zone_x1 <= CONFIG_RESET.zone_x1;
    end else begin
      zone_x0 <= wdata_sample[10:0];
      zone_x1 <= wdata_sample[26:16];
    end
  end

  always_ff @(posedge config_clk[ADDR_ZONE_X2[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      zone_x2 <= CONFIG_RESET.zone_x2;
    end else begin
      zone_x2 <= wdata_sample[10:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_ZONE_Y01[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      zone_y0 <= CONFIG_RESET.zone_y0;
      zone_y1 <= CONFIG_RESET.zone_y1;
    end else begin
      zone_y0 <= wdata_sample[11:0];
      zone_y1 <= wdata_sample[27:16];
    end
  end

  always_ff @(posedge config_clk[ADDR_ZONE_Y2[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      zone_y2 <= CONFIG_RESET.zone_y2;
    end else begin
      zone_y2 <= wdata_sample[11:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_THRESH[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      thresh_r <= CONFIG_RESET.thresh_r;
      thresh_g <= CONFIG_RESET.thresh_g;
      thresh_b <= CONFIG_RESET.thresh_b;
    end else begin
      thresh_r <= wdata_sample[7:0];
      thresh_g <= wdata_sample[15:8];
      thresh_b <= wdata_sample[23:16];
    end
  end

  always_ff @(posedge config_clk[ADDR_DARK[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      dark <= CONFIG_RESET.dark;
    end else begin
      dark <= wdata_sample[13:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_NZ_MIN[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      nz_min <= CONFIG_RESET.nz_min;
    end else begin
      nz_min <= wdata_sample[13:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_LEAK_SHIFT[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      leak_shift <= CONFIG_RESET.leak_shift;
    end else begin
      leak_shift <= wdata_sample[3:0];
    end
  end

  always_ff @(posedge config_clk[ADDR_RELAX_W01[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      relax_w0 <= CONFIG_RESET.relax_w0;
      relax_w1 <= CONFIG_RESET.relax_w1;
    end else begin
      relax_w0 <= wdata_sample[8:0];
      relax_w1 <= wdata_sample[24:16];
    end
  end

  always_ff @(posedge config_clk[ADDR_RELAX_W2[4:0]] or negedge rst_n) begin
    if (!rst_n) begin
      relax_w2 <= CONFIG_RESET.relax_w2;
    end else begin
      relax_w2 <= wdata_sample[8:0];
    end
  end

  for (genvar index = 0; index < 9; index++) begin : g_fwd
    logic [11:0] value;

    always_ff @(posedge config_clk[int'(ADDR_FWD0) + index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= FWD_RESET[index];
      end else begin
        value <= wdata_sample[11:0];
      end
    end

    assign fwd[index] = value;
  end

  always_comb begin
    cfg.width      = width;
    cfg.height     = height;
    cfg.zone_x0    = zone_x0;
    cfg.zone_x1    = zone_x1;
    cfg.zone_x2    = zone_x2;
    cfg.zone_y0    = zone_y0;
    cfg.zone_y1    = zone_y1;
    cfg.zone_y2    = zone_y2;
    cfg.thresh_r   = thresh_r;
    cfg.thresh_g   = thresh_g;
    cfg.thresh_b   = thresh_b;
    cfg.dark       = dark;
    cfg.nz_min     = nz_min;
    cfg.leak_shift = leak_shift;
    cfg.relax_w0   = relax_w0;
    cfg.relax_w1   = relax_w1;
    cfg.relax_w2   = relax_w2;
    cfg.fwd0       = fwd[0];
    cfg.fwd1       = fwd[1];
    cfg.fwd2       = fwd[2];
    cfg.fwd3       = fwd[3];
    cfg.fwd4       = fwd[4];
    cfg.fwd5       = fwd[5];
    cfg.fwd6       = fwd[6];
    cfg.fwd7       = fwd[7];
    cfg.fwd8       = fwd[8];
  end

  // coefficient staging
  pse_clock_gate u_coef_addr_gate (
    .clk       (clk),
    .enable    ((accept && (addr_sample == ADDR_COEF_ADDR)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (coef_addr_clk)
  );

  always_ff @(posedge coef_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= 6'd0;
    end else begin
      coef_addr <= wdata_sample[5:0];
    end
  end

  // a read result takes the whole word, a port write in the same cycle loses
  for (genvar word = 0; word < 4; word++) begin : g_coef_data
    assign coef_data_write[word] = accept && (addr_sample == ADDR_COEF_DATA0 + 8'(word));

    pse_clock_gate u_gate (
      .clk       (clk),
      .enable    (coef_data_write[word] || read_done || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (coef_data_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge coef_data_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (read_done) begin
        value <= answer_coef_word[32*word +: 32];
      end else begin
        value <= wdata_sample;
      end
    end

    assign coef_data[word] = value;
  end

  // the command keeps its own copy of address and data, and no reset, so
  // it stays put for the core from acceptance until done
  pse_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    coef_cmd.write <= wdata_sample[0];
    coef_cmd.addr  <= coef_addr;
    coef_cmd.data  <= coef_data;
  end

  // control and handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      abort_toggle <= 1'b0;
      coef_toggle  <= 1'b0;
      coef_busy    <= 1'b0;
      idle_seen    <= 1'b0;
      dirty        <= 1'b1;
      outstanding  <= 1'b0;
    end else if (!core_running) begin
      run          <= 1'b0;
      abort_toggle <= 1'b0;
      coef_toggle  <= 1'b0;
      coef_busy    <= 1'b0;
      idle_seen    <= 1'b0;
      dirty        <= 1'b1;
      outstanding  <= 1'b0;
    end else begin
      if (ctrl_accept) begin
        run <= wdata_sample[0];
        if (wdata_sample[1]) begin
          abort_toggle <= !abort_toggle;
        end
      end

      if (command_accept) begin
        coef_toggle <= !coef_toggle;
        coef_busy   <= 1'b1;
      end else if (answer && (answer_coef_done == coef_toggle)) begin
        coef_busy <= 1'b0;
      end

      if (answer) begin
        idle_seen <= answer_idle;
      end

      // a snapshot sent after the last change clears sync_pending when answered
      if (launch) begin
        outstanding <= dirty;
      end else if (answer) begin
        outstanding <= 1'b0;
      end

      if (ctrl_accept) begin
        dirty <= 1'b1;
      end else if (launch) begin
        dirty <= 1'b0;
      end
    end
  end

  // sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
      refused         <= 1'b0;
      coef_refused    <= 1'b0;
      short_line      <= 1'b0;
      long_line       <= 1'b0;
      early_sof       <= 1'b0;
      no_sof          <= 1'b0;
    end else begin
      core_reset_seen <= !core_running || (core_reset_seen && !status_clear[8]);
      refused         <= refuse || (refused && !status_clear[9]);
      coef_refused    <= (refuse && (is_coef_reg || is_coef_cmd)) || (coef_refused && !status_clear[14]);
      short_line      <= (answer && core_running && answer_errors.short_line) || (short_line && !status_clear[10]);
      long_line       <= (answer && core_running && answer_errors.long_line) || (long_line && !status_clear[11]);
      early_sof       <= (answer && core_running && answer_errors.early_sof) || (early_sof && !status_clear[12]);
      no_sof          <= (answer && core_running && answer_errors.no_sof) || (no_sof && !status_clear[13]);
    end
  end

  // read data
  assign status_value = {
    17'd0,
    coef_refused,
    no_sof,
    early_sof,
    long_line,
    short_line,
    refused,
    core_reset_seen,
    4'd0,
    sync_pending,
    coef_busy,
    !core_running,
    idle_seen
  };

  always_comb begin
    read_value = 32'd0;
    case (addr_sample)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, run};
      ADDR_STATUS:     read_value = status_value;
      ADDR_WIDTH:      read_value = {21'd0, width};
      ADDR_HEIGHT:     read_value = {20'd0, height};
      ADDR_ZONE_X01:   read_value = {5'd0, zone_x1, 5'd0, zone_x0};
      ADDR_ZONE_X2:    read_value = {21'd0, zone_x2};
      ADDR_ZONE_Y01:   read_value = {4'd0, zone_y1, 4'd0, zone_y0};
      ADDR_ZONE_Y2:    read_value = {20'd0, zone_y2};
      ADDR_THRESH:     read_value = {8'd0, thresh_b, thresh_g, thresh_r};
      ADDR_DARK:       read_value = {18'd0, dark};
      ADDR_NZ_MIN:     read_value = {18'd0, nz_min};
      ADDR_LEAK_SHIFT: read_value = {28'd0, leak_shift};
      ADDR_RELAX_W01:  read_value = {7'd0, relax_w1, 7'd0, relax_w0};
      ADDR_RELAX_W2:   read_value = {23'd0, relax_w2};
      ADDR_COEF_ADDR:  read_value = {26'd0, coef_addr};
      default: begin
        for (int index = 0; index < 9; index++) begin
          if (addr_sample == ADDR_FWD0 + 8'(index)) begin
            read_value = {20'd0, fwd[index]};
          end
        end
        for (int word = 0; word < 4; word++) begin
          if (addr_sample == ADDR_COEF_DATA0 + 8'(word)) begin
            read_value = coef_data[word];
          end
        end
      end
    endcase
  end

  pse_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (write_sample) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
