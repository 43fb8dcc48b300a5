module pse_integrate (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  pse_pkg::config_t     cfg,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  pse_pkg::gradient_t   in_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output pse_pkg::surface_t    out_data,
  output logic                 empty
);

  import pse_pkg::*;

  logic        gated_clk;
  logic        busy;

  logic        pixel_valid;
  gradient_t   pixel;
  logic        step;
  logic        advance;

  logic        fetch_read;
  logic [8:0]  fetch_addr;
  logic [63:0] north_word;
  logic        north_ready;
  logic        fetch_active;
  logic [63:0] line_rdata;

  logic        write_slot;
  logic [8:0]  write_addr_q;
  logic        sram_on_q;

  logic               pre_valid_q;
  logic               pre_odd_q;
  logic [1:0]         pre_scale_q;
  logic signed [18:0] pre_base_q;
  logic signed [12:0] pre_div_q;
  logic signed [15:0] pre_q_q;
  logic [11:0]        pre_albedo_q;
  logic               pre_shadow_q;
  marks_t             pre_marks_q;

  logic               out_valid_q;
  logic signed [15:0] height_q;
  logic signed [12:0] out_div_q;
  logic [11:0]        out_albedo_q;
  logic               out_shadow_q;
  marks_t             out_marks_q;
  logic signed [15:0] out_q_q;
  logic signed [15:0] height;

  pse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  pse_skid_buffer #(
    .WIDTH ($bits(gradient_t))
  ) u_input (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (pixel_valid),
    .out_ready (step),
    .out_data  (pixel)
  );

  assign advance = ~out_valid_q | out_ready;

  // previous line, h and q of two pixels a word. A pair is released at its even
  // pixel and the odd half is kept aside, to save a queue entry.
  logic odd_q;

  assign step = advance & pixel_valid & (odd_q | north_ready);

  pse_line_prefetch #(
    .WIDTH (64),
    .DEPTH (1)
  ) u_fetch (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pairs      (cfg.width[10:1]),
    .write_slot (write_slot),
    .write_done (write_slot),
    .pop        (step & ~odd_q),
    .rdata      (line_rdata),
    .read       (fetch_read),
    .read_addr  (fetch_addr),
    .head       (north_word),
    .second     (),
    .has_one    (north_ready),
    .has_two    (),
    .active     (fetch_active)
  );

  pse_sram_512x64 u_grad_line (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fetch_read | write_slot | sram_on_q),
    .req     (fetch_read | write_slot),
    .write   (write_slot),
    .addr    (write_slot ? write_addr_q : fetch_addr),
    .wdata   ({height, pre_q_q, height_q, out_q_q}),
    .rdata   (line_rdata)
  );

  // position in the frame
  logic               line_start_q;
  logic               top_q;
  logic signed [15:0] p_prev_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q        <= 1'b0;
      line_start_q <= 1'b1;
      top_q        <= 1'b0;
    end else if (step) begin
      odd_q        <= ~odd_q & ~pixel.marks.eol;
      line_start_q <= pixel.marks.eol;
      top_q        <= (pixel.marks.sof | top_q) & ~pixel.marks.eol;
    end
  end

  logic signed [15:0] odd_north_height_q;
  logic signed [15:0] odd_north_q_q;

  logic pre_clk;
  logic odd_north_clk;

  pse_clock_gate u_pre_gate (
    .clk       (gated_clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (pre_clk)
  );

  pse_clock_gate u_odd_north_gate (
    .clk       (gated_clk),
    .enable    (step & ~odd_q),
    .scan_en   (scan_en),
    .gated_clk (odd_north_clk)
  );

  always_ff @(posedge odd_north_clk) begin
    odd_north_q_q      <= north_word[47:32];
    odd_north_height_q <= north_word[63:48];
  end

  // path terms that do not depend on the west neighbour
  //   origin 0, first line 2 pr, first column 2 (hn + qr), else pr + hn + qr
  logic               top;
  logic               use_p;
  logic               use_n;
  logic               double;
  logic signed [15:0] north_height;
  logic signed [15:0] north_q;
  logic signed [9:0]  p_coarse;
  logic signed [9:0]  q_coarse;
  logic signed [18:0] term_p;
  logic signed [18:0] term_n;
  logic signed [18:0] term_q;
  logic [2:0]         term_round;
  logic signed [18:0] base;
  logic [1:0]         scale;
  logic signed [16:0] p_minus;
  logic signed [16:0] q_minus;
  logic signed [18:0] div_sum;

  assign top          = pixel.marks.sof | top_q;
  assign north_q      = odd_q ? odd_north_q_q : north_word[15:0];
  assign north_height = odd_q ? odd_north_height_q : north_word[31:16];

  assign use_p  = ~line_start_q;
  assign use_n  = ~top;
  assign double = line_start_q | top;

  // (v + 32) >>> 6 is taken as (v >>> 6) plus bit 5
  assign p_coarse   = pixel.p[15:6];
  assign q_coarse   = pixel.q[15:6];
  assign term_p     = use_p ? 19'(p_coarse) <<< double : 19'sd0;
  assign term_n     = use_n ? 19'(north_height) <<< double : 19'sd0;
  assign term_q     = use_n ? 19'(q_coarse) <<< double : 19'sd0;
  assign term_round = (3'(use_p & pixel.p[5]) + 3'(use_n & pixel.q[5])) << double;
  assign base       = term_p + term_n + term_q + 19'(term_round);
  assign scale      = line_start_q ? 2'd0 : (top ? 2'd2 : 2'd1);

  // the saturation of div to 16 bits never acts, because (dp + dq + 32) >>> 6 fits in 13 bits
  assign p_minus = line_start_q ? 17'(pixel.p) : 17'(p_prev_q);
  assign q_minus = top ? 17'(pixel.q) : 17'(north_q);
  assign div_sum = 19'(pixel.p) - 19'(p_minus) + 19'(pixel.q) - 19'(q_minus) + 19'sd32;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid_q <= 1'b0;
    end else if (advance) begin
      pre_valid_q <= step;
    end
  end

  always_ff @(posedge pre_clk) begin
    p_prev_q     <= pixel.p;
    pre_odd_q    <= odd_q;
    pre_scale_q  <= scale;
    pre_base_q   <= base;
    pre_div_q    <= 13'(div_sum >>> 6);
    pre_q_q      <= pixel.q;
    pre_albedo_q <= pixel.albedo;
    pre_shadow_q <= pixel.shadow;
    pre_marks_q  <= pixel.marks;
  end

  // leak settings, copied while the unit runs. A pixel takes two edges to reach them.
  logic        leak_on_q;
  logic [3:0]  leak_shift_q;
  logic [14:0] leak_mask_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_on_q    <= 1'b0;
      leak_shift_q <= '0;
      leak_mask_q  <= '0;
    end else begin
      leak_on_q    <= cfg.leak_shift != 4'd0;
      leak_shift_q <= cfg.leak_shift;
      leak_mask_q  <= 15'((16'd1 << cfg.leak_shift) - 16'd1);
    end
  end

  // row recursion, one cycle
  //   sum - (sum >>> L) = west - (west >>> L) + base - (base >>> L) - carry,
  //   with carry set when the low L bits of west and base overflow together
  logic signed [18:0] west;
  logic signed [18:0] west_shifted;
  logic signed [18:0] base_shifted;
  logic               carry;
  logic signed [18:0] leaked;
  logic signed [18:0] half;

  always_comb begin
    case (pre_scale_q)
      2'd1:    west = 19'(height_q);
      2'd2:    west = 19'(height_q) <<< 1;
      default: west = 19'sd0;
    endcase
  end

  assign west_shifted = leak_on_q ? ~(west >>> leak_shift_q) : 19'sd0;
  assign base_shifted = leak_on_q ? ~(pre_base_q >>> leak_shift_q) : 19'sd0;
  assign carry        = (west[14:0] & leak_mask_q) > (~pre_base_q[14:0] & leak_mask_q);
  assign leaked       = west + west_shifted + pre_base_q + base_shifted
                      + (leak_on_q ? (carry ? 19'sd1 : 19'sd2) : 19'sd0);
  assign half         = leaked >>> 1;

  always_comb begin
    if (half > 19'sd32767) begin
      height = 16'sh7fff;
    end else if (half < -19'sd32768) begin
      height = 16'sh8000;
    end else begin
      height = 16'(half);
    end
  end

  logic loop_load;
  assign loop_load = advance & pre_valid_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= pre_valid_q;
    end
  end

  logic out_clk;

  pse_clock_gate u_out_gate (
    .clk       (gated_clk),
    .enable    (loop_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    height_q     <= height;
    out_div_q    <= pre_div_q;
    out_albedo_q <= pre_albedo_q;
    out_shadow_q <= pre_shadow_q;
    out_marks_q  <= pre_marks_q;
    out_q_q      <= pre_q_q;
  end

  // pair write as the odd pixel leaves the loop, the even one still in the output register
  assign write_slot = loop_load & pre_odd_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      sram_on_q    <= 1'b0;
    end else begin
      sram_on_q <= fetch_read | write_slot;
      if (write_slot) begin
        write_addr_q <= ({1'b0, write_addr_q} + 10'd1 == cfg.width[10:1]) ? 9'd0 : write_addr_q + 9'd1;
      end
    end
  end

  assign busy = pixel_valid | ~in_ready | pre_valid_q | out_valid_q | fetch_active | sram_on_q;

  assign out_valid       = out_valid_q;
  assign out_data.height = height_q;
  assign out_data.div    = 16'(out_div_q);
  assign out_data.albedo = out_albedo_q;
  assign out_data.shadow = out_shadow_q;
  assign out_data.marks  = out_marks_q;
  assign empty           = ~busy;

endmodule
