module pse_forward (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  pse_pkg::config_t   cfg,
  input  logic               advance,
  input  logic [1:0]         row_case,
  input  logic signed [11:0] gx,
  input  logic signed [11:0] gy,
  input  logic signed [11:0] gz,
  output logic [11:0]        prediction
);

  logic               loop_clk;
  logic signed [11:0] f_x;
  logic signed [11:0] f_y;
  logic signed [11:0] f_z;
  logic signed [19:0] low_next;
  logic signed [19:0] high_next;
  logic signed [19:0] low_q;
  logic signed [19:0] high_q;
  logic signed [25:0] total;
  logic signed [15:0] scaled_q;
  logic [11:0]        clamped;
  logic [11:0]        prediction_q;

  pse_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // row of the channel that pixel p+8 flagged
  always_comb begin
    case (row_case)
      2'd1: begin
        f_x = cfg.fwd0;
        f_y = cfg.fwd1;
        f_z = cfg.fwd2;
      end
      2'd2: begin
        f_x = cfg.fwd3;
        f_y = cfg.fwd4;
        f_z = cfg.fwd5;
      end
      2'd3: begin
        f_x = cfg.fwd6;
        f_y = cfg.fwd7;
        f_z = cfg.fwd8;
      end
      default: begin
        f_x = '0;
        f_y = '0;
        f_z = '0;
      end
    endcase
  end

  // l6: products split at bit 6 of g
  assign low_next = f_x * $signed({1'b0, gx[5:0]})
                  + f_y * $signed({1'b0, gy[5:0]})
                  + f_z * $signed({1'b0, gz[5:0]});
  assign high_next = f_x * $signed(gx[11:6])
                   + f_y * $signed(gy[11:6])
                   + f_z * $signed(gz[11:6]);

  // l7: sum and rounding
  assign total = 26'(low_q) + (26'(high_q) <<< 6) + 26'sd512;

  // l8: clamp
  always_comb begin
    if (scaled_q < 16'sd0) begin
      clamped = 12'd0;
    end else if (scaled_q > 16'sd4095) begin
      clamped = 12'd4095;
    end else begin
      clamped = scaled_q[11:0];
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q        <= '0;
      high_q       <= '0;
      scaled_q     <= '0;
      prediction_q <= '0;
    end else begin
      low_q        <= low_next;
      high_q       <= high_next;
      scaled_q     <= total[25:10];
      prediction_q <= clamped;
    end
  end

  assign prediction = prediction_q;

endmodule
