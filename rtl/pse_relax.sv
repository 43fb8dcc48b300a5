module pse_relax (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [10:0]         width,
  input  logic [8:0]          weight,
  input  logic                in_valid,
  output logic                in_ready,
  input  pse_pkg::surface_t   in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output pse_pkg::surface_t   out_data,
  output logic                empty
);

  import pse_pkg::*;

  typedef enum logic [1:0] {
    LINE_FIRST  = 2'd0,
    LINE_NORMAL = 2'd1,
    LINE_FLUSH  = 2'd2
  } line_mode_t;

  logic        gated_clk;
  logic        active;

  logic        pixel_valid;
  surface_t    pixel;
  logic        step;
  logic        advance;

  line_mode_t  mode_q;
  logic        first_out_q;
  logic [9:0]  x_q;
  logic        x_first_q;
  logic        x_last_q;
  logic signed [15:0] west_carry_q;

  logic         fetch_read;
  logic [8:0]   fetch_addr;
  logic [127:0] fetch_head;
  logic [127:0] fetch_second;
  logic         has_one;
  logic         has_two;
  logic         fetch_active;
  logic [63:0]  rdata_a;
  logic [63:0]  rdata_b;

  logic         write_slot;
  logic         write_done;
  logic [8:0]   write_addr_q;
  logic         sram_on_q;
  logic [63:0]  wdata_a;
  logic [63:0]  wdata_b;

  pse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  pse_skid_buffer #(
    .WIDTH ($bits(surface_t))
  ) u_input (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (pixel_valid),
    .out_ready (step & (mode_q != LINE_FLUSH)),
    .out_data  (pixel)
  );

  // stored lines, read a pair ahead
  pse_line_prefetch #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_fetch (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pairs      (width[10:1]),
    .write_slot (write_slot),
    .write_done (write_done),
    .pop        (step & x_q[0]),
    .rdata      ({rdata_b, rdata_a}),
    .read       (fetch_read),
    .read_addr  (fetch_addr),
    .head       (fetch_head),
    .second     (fetch_second),
    .has_one    (has_one),
    .has_two    (has_two),
    .active     (fetch_active)
  );

  pse_sram_512x64 u_line_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fetch_read | write_slot | sram_on_q),
    .req     (fetch_read | write_slot),
    .write   (write_slot),
    .addr    (write_slot ? write_addr_q : fetch_addr),
    .wdata   (wdata_a),
    .rdata   (rdata_a)
  );

  pse_sram_512x64 u_line_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fetch_read | write_slot | sram_on_q),
    .req     (fetch_read | write_slot),
    .write   (write_slot),
    .addr    (write_slot ? write_addr_q : fetch_addr),
    .wdata   (wdata_b),
    .rdata   (rdata_b)
  );

  // window over the stored line
  logic signed [15:0] height_even;
  logic signed [15:0] div_even;
  logic signed [15:0] height_odd;
  logic signed [15:0] div_odd;
  logic signed [15:0] north_even;
  logic [11:0]        albedo_even;
  logic               shadow_even;
  logic signed [15:0] north_odd;
  logic [11:0]        albedo_odd;
  logic               shadow_odd;
  logic signed [15:0] east_next;

  assign height_even = fetch_head[15:0];
  assign div_even    = fetch_head[31:16];
  assign height_odd  = fetch_head[47:32];
  assign div_odd     = fetch_head[63:48];
  assign north_even  = fetch_head[79:64];
  assign albedo_even = fetch_head[91:80];
  assign shadow_even = fetch_head[92];
  assign north_odd   = fetch_head[108:93];
  assign albedo_odd  = fetch_head[120:109];
  assign shadow_odd  = fetch_head[121];
  assign east_next   = fetch_second[15:0];

  logic               odd;
  logic               flush;
  logic               ready_to_step;
  logic signed [15:0] centre;
  logic signed [15:0] west;
  logic signed [15:0] east;
  logic signed [15:0] north_stored;
  logic signed [15:0] south;
  logic signed [15:0] north;
  logic signed [15:0] div_here;
  logic signed [19:0] residual;

  assign odd   = x_q[0];
  assign flush = mode_q == LINE_FLUSH;

  // an odd pixel inside the line needs its east neighbour from the next pair
  always_comb begin
    ready_to_step = has_one;
    if (!flush && !pixel_valid) begin
      ready_to_step = 1'b0;
    end
    if (odd && !x_last_q && mode_q != LINE_FIRST && !has_two) begin
      ready_to_step = 1'b0;
    end
  end

  assign step = advance & ready_to_step;

  assign centre       = odd ? height_odd : height_even;
  assign west         = odd ? height_even : (x_first_q ? height_odd : west_carry_q);
  assign east         = odd ? (x_last_q ? height_even : east_next) : height_odd;
  assign north_stored = odd ? north_odd : north_even;
  assign south        = flush ? north_stored : pixel.height;
  assign north        = first_out_q ? south : north_stored;
  assign div_here     = odd ? div_odd : div_even;

  assign residual = 20'(north) + 20'(south) + 20'(west) + 20'(east)
                  - 20'(div_here) - (20'(centre) <<< 2);

  // line sequence
  //   FIRST takes line 0 in and gives nothing out, NORMAL gives line y-1 out while line y
  //   comes in, FLUSH gives the last line out alone and takes no input meanwhile
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q      <= LINE_FIRST;
      first_out_q <= 1'b0;
      x_q         <= '0;
      x_first_q   <= 1'b1;
      x_last_q    <= 1'b0;
    end else if (step) begin
      x_q       <= x_last_q ? 10'd0 : x_q + 10'd1;
      x_first_q <= x_last_q;
      x_last_q  <= ~x_last_q & ({1'b0, x_q} + 11'd2 == width);
      if (x_last_q) begin
        first_out_q <= mode_q == LINE_FIRST;
        case (mode_q)
          LINE_FIRST:  mode_q <= LINE_NORMAL;
          LINE_NORMAL: mode_q <= pixel.marks.eof ? LINE_FLUSH : LINE_NORMAL;
          default:     mode_q <= LINE_FIRST;
        endcase
      end
    end
  end

  logic west_clk;

  pse_clock_gate u_west_gate (
    .clk       (gated_clk),
    .enable    (step & odd),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_carry_q <= height_odd;
  end

  // residual stage
  logic               residual_valid_q;
  logic               residual_out_q;
  logic               residual_store_q;
  logic               residual_odd_q;
  logic signed [19:0] residual_q;
  logic signed [15:0] residual_centre_q;
  logic signed [15:0] residual_div_q;
  logic [11:0]        residual_albedo_q;
  logic               residual_shadow_q;
  marks_t             residual_marks_q;
  logic signed [15:0] residual_in_height_q;
  logic signed [15:0] residual_in_div_q;
  logic [11:0]        residual_in_albedo_q;
  logic               residual_in_shadow_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid_q <= 1'b0;
    end else if (advance) begin
      residual_valid_q <= step;
    end
  end

  logic residual_clk;

  pse_clock_gate u_residual_gate (
    .clk       (gated_clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_out_q       <= mode_q != LINE_FIRST;
    residual_store_q     <= !flush;
    residual_odd_q       <= odd;
    residual_q  <= residual;
    residual_centre_q    <= centre;
    residual_div_q       <= div_here;
    residual_albedo_q    <= odd ? albedo_odd : albedo_even;
    residual_shadow_q    <= odd ? shadow_odd : shadow_even;
    residual_marks_q.sof <= first_out_q & x_first_q;
    residual_marks_q.eol <= x_last_q;
    residual_marks_q.eof <= flush & x_last_q;
    residual_in_height_q <= pixel.height;
    residual_in_div_q    <= pixel.div;
    residual_in_albedo_q <= pixel.albedo;
    residual_in_shadow_q <= pixel.shadow;
  end

  // weighted step, as two partial products
  logic signed [4:0]  weight_low;
  logic signed [5:0]  weight_high;
  logic signed [26:0] low_part;
  logic signed [24:0] high_part;

  assign weight_low  = {1'b0, weight[3:0]};
  assign weight_high = {1'b0, weight[8:4]};

  assign low_part  = 27'(residual_q) * 27'(weight_low) + (27'(residual_centre_q) <<< 10) + 27'sd512;
  assign high_part = 25'(residual_q) * 25'(weight_high);

  logic               product_valid_q;
  logic               product_out_q;
  logic               product_store_q;
  logic               product_odd_q;
  logic signed [26:0] product_low_q;
  logic signed [24:0] product_high_q;
  logic signed [15:0] product_div_q;
  logic [11:0]        product_albedo_q;
  logic               product_shadow_q;
  marks_t             product_marks_q;
  logic signed [15:0] product_in_height_q;
  logic signed [15:0] product_in_div_q;
  logic [11:0]        product_in_albedo_q;
  logic               product_in_shadow_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else if (advance) begin
      product_valid_q <= residual_valid_q;
    end
  end

  logic product_clk;

  pse_clock_gate u_product_gate (
    .clk       (gated_clk),
    .enable    (advance & residual_valid_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_out_q       <= residual_out_q;
    product_store_q     <= residual_store_q;
    product_odd_q       <= residual_odd_q;
    product_low_q       <= low_part;
    product_high_q      <= high_part;
    product_div_q       <= residual_div_q;
    product_albedo_q    <= residual_albedo_q;
    product_shadow_q    <= residual_shadow_q;
    product_marks_q     <= residual_marks_q;
    product_in_height_q <= residual_in_height_q;
    product_in_div_q    <= residual_in_div_q;
    product_in_albedo_q <= residual_in_albedo_q;
    product_in_shadow_q <= residual_in_shadow_q;
  end

  // sum and saturation
  logic signed [28:0] total;
  logic signed [18:0] scaled;
  logic signed [15:0] relaxed;

  assign total  = 29'(product_low_q) + (29'(product_high_q) <<< 4);
  assign scaled = 19'(total >>> 10);

  always_comb begin
    if (scaled > 19'sd32767) begin
      relaxed = 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      relaxed = 16'sh8000;
    end else begin
      relaxed = 16'(scaled);
    end
  end

  logic               out_valid_q;
  logic signed [15:0] out_height_q;
  logic signed [15:0] out_div_q;
  logic [11:0]        out_albedo_q;
  logic               out_shadow_q;
  marks_t             out_marks_q;
  logic signed [15:0] out_in_height_q;
  logic signed [15:0] out_in_div_q;
  logic [11:0]        out_in_albedo_q;
  logic               out_in_shadow_q;
  logic               pair_end;

  assign advance  = ~out_valid_q | out_ready;
  assign pair_end = advance & product_valid_q & product_odd_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= product_valid_q & product_out_q;
    end
  end

  logic out_clk;

  pse_clock_gate u_out_gate (
    .clk       (gated_clk),
    .enable    (advance & product_valid_q),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_height_q    <= relaxed;
    out_div_q       <= product_div_q;
    out_albedo_q    <= product_albedo_q;
    out_shadow_q    <= product_shadow_q;
    out_marks_q     <= product_marks_q;
    out_in_height_q <= product_in_height_q;
    out_in_div_q    <= product_in_div_q;
    out_in_albedo_q <= product_in_albedo_q;
    out_in_shadow_q <= product_in_shadow_q;
  end

  // pair write as the odd pixel leaves, the even one still in the output register
  assign write_slot = pair_end & product_store_q;
  assign write_done = pair_end;

  assign wdata_a = {product_in_div_q, product_in_height_q, out_in_div_q, out_in_height_q};
  assign wdata_b = {6'd0, product_in_shadow_q, product_in_albedo_q, relaxed,
                    out_in_shadow_q, out_in_albedo_q, out_height_q};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      sram_on_q    <= 1'b0;
    end else begin
      sram_on_q <= fetch_read | write_slot;
      if (write_done) begin
        write_addr_q <= ({1'b0, write_addr_q} + 10'd1 == width[10:1]) ? 9'd0 : write_addr_q + 9'd1;
      end
    end
  end

  assign active = pixel_valid | ~in_ready | residual_valid_q | product_valid_q | out_valid_q
                | fetch_active | sram_on_q | flush;

  assign out_valid       = out_valid_q;
  assign out_data.height = out_height_q;
  assign out_data.div    = out_div_q;
  assign out_data.albedo = out_albedo_q;
  assign out_data.shadow = out_shadow_q;
  assign out_data.marks  = out_marks_q;
  assign empty           = ~active & (mode_q == LINE_FIRST) & x_first_q;

endmodule
