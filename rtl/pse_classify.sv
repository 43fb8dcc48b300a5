module pse_classify (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  pse_pkg::config_t  cfg,
  input  logic              advance,
  input  pse_pkg::loop_in_t entry,
  input  logic [13:0]       total,
  input  logic [11:0]       prediction,
  output logic [1:0]        row_case,
  output logic [5:0]        coef_addr,
  output logic              coef_req,
  output logic [11:0]       sample_r,
  output logic [11:0]       sample_g,
  output logic [11:0]       sample_b,
  output logic              shadow,
  output pse_pkg::marks_t   marks,
  output logic              pixel,
  output logic              busy
);

  typedef struct packed {
    logic            pixel;
    logic [11:0]     r;
    logic [11:0]     g;
    logic [11:0]     b;
    logic [1:0]      shadow_case;
    pse_pkg::marks_t marks;
  } held_t;

  typedef struct packed {
    logic            pixel;
    logic [11:0]     r;
    logic [11:0]     g;
    logic [11:0]     b;
    logic            shadow;
    pse_pkg::marks_t marks;
  } substituted_t;

  logic         loop_clk;
  logic [21:0]  scaled_r;
  logic [21:0]  scaled_g;
  logic [21:0]  scaled_b;
  logic         dark;
  logic         low_r;
  logic         low_g;
  logic         low_b;
  logic [1:0]   found_case;
  logic         flagged;
  logic         c1_flag_q;
  logic         c2_flag_q;
  logic         c3_flag_q;
  logic         c4_flag_q;
  held_t        classified;
  held_t        c1_q;
  held_t        c2_q;
  held_t        c3_q;
  held_t        c4_q;
  logic [3:0]   c1_zone_q;
  logic [3:0]   c2_zone_q;
  logic [3:0]   c3_zone_q;
  substituted_t substituted;
  substituted_t l1_q;

  pse_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // chromaticity test
  assign scaled_r = cfg.thresh_r * total;
  assign scaled_g = cfg.thresh_g * total;
  assign scaled_b = cfg.thresh_b * total;
  assign dark = total < cfg.dark;
  assign low_r = {2'd0, entry.r, 8'd0} < scaled_r;
  assign low_g = {2'd0, entry.g, 8'd0} < scaled_g;
  assign low_b = {2'd0, entry.b, 8'd0} < scaled_b;

  // shadow case
  always_comb begin
    found_case = 2'd0;
    if (!dark && !entry.first8 && !entry.drain) begin
      case ({low_r, low_g, low_b})
        3'b100:  found_case = 2'd1;
        3'b010:  found_case = 2'd2;
        3'b001:  found_case = 2'd3;
        default: found_case = 2'd0;
      endcase
    end
  end

  // shadow flag: any low channel of a pixel that is not dark, at any x
  assign flagged = !dark && !entry.drain && (low_r || low_g || low_b);

  always_comb begin
    classified.pixel       = !entry.drain;
    classified.r           = entry.r;
    classified.g           = entry.g;
    classified.b           = entry.b;
    classified.shadow_case = found_case;
    classified.marks       = entry.marks;
  end

  // substitution by the prediction from eight pixels back
  always_comb begin
    substituted.pixel  = c4_q.pixel;
    substituted.r      = c4_q.r;
    substituted.g      = c4_q.g;
    substituted.b      = c4_q.b;
    substituted.shadow = c4_flag_q;
    substituted.marks  = c4_q.marks;
    case (c4_q.shadow_case)
      2'd1:    substituted.r = prediction;
      2'd2:    substituted.g = prediction;
      2'd3:    substituted.b = prediction;
      default: ;
    endcase
  end

  // c1 to l1
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_q      <= '0;
      c2_q      <= '0;
      c3_q      <= '0;
      c4_q      <= '0;
      l1_q      <= '0;
      c1_zone_q <= '0;
      c2_zone_q <= '0;
      c3_zone_q <= '0;
    end else begin
      c1_q      <= classified;
      c2_q      <= c1_q;
      c3_q      <= c2_q;
      c4_q      <= c3_q;
      l1_q      <= substituted;
      c1_zone_q <= entry.zone;
      c2_zone_q <= c1_zone_q;
      c3_zone_q <= c2_zone_q;
    end
  end

  // The flag has registers of its own beside the packed words, on the same
  // gated clock, so that it stays with its pixel through a stall.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_flag_q <= 1'b0;
      c2_flag_q <= 1'b0;
      c3_flag_q <= 1'b0;
      c4_flag_q <= 1'b0;
    end else begin
      c1_flag_q <= flagged;
      c2_flag_q <= c1_flag_q;
      c3_flag_q <= c2_flag_q;
      c4_flag_q <= c3_flag_q;
    end
  end

  // The coefficient address leaves with the pixel in c3, so that the macro
  // samples it on the advance that takes the pixel into l1.
  assign row_case  = c1_q.shadow_case;
  assign coef_addr = {c3_zone_q, c3_q.shadow_case};
  assign coef_req  = c3_q.pixel;

  assign sample_r = l1_q.r;
  assign sample_g = l1_q.g;
  assign sample_b = l1_q.b;
  assign shadow   = l1_q.shadow;
  assign marks    = l1_q.marks;
  assign pixel    = l1_q.pixel;

  assign busy = c1_q.pixel | c2_q.pixel | c3_q.pixel | c4_q.pixel | l1_q.pixel;

endmodule
