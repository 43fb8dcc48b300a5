module pse_ingress
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg,
  input  logic         run,
  input  logic         abort,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [11:0]  pix_r,
  input  logic [11:0]  pix_g,
  input  logic [11:0]  pix_b,
  input  logic         pix_sof,
  input  logic         pix_eol,
  output logic         out_valid,
  input  logic         out_ready,
  output loop_in_t     out_data,
  output logic         frame_open,
  output line_errors_t errors,
  output logic         empty
);

  localparam int DRAIN_SLOTS = 10;

  typedef struct packed {
    logic        run;
    logic        sof;
    logic        eol;
    logic [11:0] r;
    logic [11:0] g;
    logic [11:0] b;
  } pixel_t;

  // skid buffer
  pixel_t     entry [2];
  logic [1:0] entry_clk;
  logic       write_index;
  logic       read_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;
  pixel_t     head;
  logic       head_valid;
  logic [1:0] entry_abort;
  logic       newest_index;
  logic       waiting_run;

  // position and modes
  logic [10:0] x;
  logic [11:0] y;
  logic [10:0] width_last;
  logic [11:0] height_last;
  logic        last_x;
  logic        last_y;
  logic [3:0]  drain_count;
  logic        pad_line;
  logic        pad_frame;
  logic        discard;
  logic        abort_due;

  // slot decision
  logic         slot_free;
  logic         emit_drain;
  logic         emit_pixel;
  logic         emit_pad;
  logic         advance;
  logic         emit;
  logic         early_sof;
  logic         take_pixel;
  line_errors_t events;
  loop_in_t     next_data;
  logic [1:0]   zone_x;
  logic [1:0]   zone_y;
  logic         out_clk;

  // pins are sampled into the free entry every cycle while ready, so the
  // entry clock enables depend on registers only and the pins see a bare flop.
  // the gates stay open during reset, so a reset held from power-up reaches
  // the entries in an event-driven simulation too
  for (genvar index = 0; index < 2; index++) begin : g_entry
    pse_clock_gate u_gate (
      .clk       (clk),
      .enable    ((pix_ready && (write_index == index[0])) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    pixel_t stored;

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= '{run: run, sof: pix_sof, eol: pix_eol, r: pix_r, g: pix_g, b: pix_b};
      end
    end

    assign entry[index] = stored;
  end

  assign push       = pix_valid && pix_ready;
  assign head       = entry[read_index];
  assign head_valid = (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // pixels taken while running that still wait
  assign waiting_run = ((count != 2'd0) && head.run) || ((count == 2'd2) && entry[!read_index].run);

  // an abort acts once the pixels taken before it have left the buffer. each
  // entry marks an abort that arrived after it, and the newest entry is the
  // one pushed now or else the one written last
  assign newest_index = push ? write_index : !write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_abort <= 2'b00;
      abort_due   <= 1'b0;
    end else begin
      abort_due <= (pop && entry_abort[read_index])
                || (abort && !push && ((count == 2'd0) || ((count == 2'd1) && pop)));

      if (push) begin
        entry_abort[write_index] <= 1'b0;
      end

      if (abort && (push || ((count != 2'd0) && !((count == 2'd1) && pop)))) begin
        entry_abort[newest_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      pix_ready   <= 1'b0;
    end else begin
      count     <= count_next;
      pix_ready <= (count_next != 2'd2);
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  // line and frame ends, registered a cycle behind cfg, which changes only
  // while stopped and at least a cycle before a frame can open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_last  <= CONFIG_RESET.width - 11'd1;
      height_last <= CONFIG_RESET.height - 12'd1;
    end else begin
      width_last  <= cfg.width - 11'd1;
      height_last <= cfg.height - 12'd1;
    end
  end

  assign last_x = (x == width_last);
  assign last_y = (y == height_last);

  // one entry per cycle: drain slots, then padding, then the head pixel
  assign slot_free = !out_valid || out_ready;

  always_comb begin
    emit_drain = 1'b0;
    emit_pad   = 1'b0;
    emit_pixel = 1'b0;
    early_sof  = 1'b0;
    pop        = 1'b0;
    events     = '0;
    take_pixel = frame_open || (head.run && head.sof);

    // an abort takes a cycle of its own
    if (!abort_due) begin
      if (drain_count != 4'd0) begin
        emit_drain = slot_free;
      end else if (pad_line || pad_frame) begin
        emit_pad = slot_free;
      end else if (head_valid) begin
        if (frame_open && head.sof) begin
          early_sof        = 1'b1;
          events.early_sof = 1'b1;
        end else if (frame_open && discard) begin
          pop = 1'b1;
        end else if (take_pixel) begin
          emit_pixel        = slot_free;
          pop               = slot_free;
          events.short_line = slot_free && head.eol && !last_x;
          events.long_line  = slot_free && !head.eol && last_x && !last_y;
        end else begin
          pop           = 1'b1;
          events.no_sof = head.run;
        end
      end
    end
  end

  assign advance = emit_pixel || emit_pad;
  assign emit    = advance || emit_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x           <= 11'd0;
      y           <= 12'd0;
      frame_open  <= 1'b0;
      drain_count <= 4'd0;
      pad_line    <= 1'b0;
      pad_frame   <= 1'b0;
      discard     <= 1'b0;
      errors      <= '0;
    end else begin
      errors <= events;

      if (abort_due && frame_open) begin
        pad_frame <= 1'b1;
        pad_line  <= 1'b0;
        discard   <= 1'b0;
      end

      if (early_sof) begin
        pad_frame <= 1'b1;
        discard   <= 1'b0;
      end

      if (pop && discard && head.eol) begin
        discard <= 1'b0;
      end

      if (emit_drain) begin
        drain_count <= drain_count - 4'd1;
      end

      if (emit_pixel) begin
        frame_open <= 1'b1;
        if (head.eol && !last_x) begin
          pad_line <= 1'b1;
        end
        if (!head.eol && last_x && !last_y) begin
          discard <= 1'b1;
        end
      end

      if (advance) begin
        if (last_x) begin
          x           <= 11'd0;
          drain_count <= 4'(DRAIN_SLOTS);
          pad_line    <= 1'b0;
          if (last_y) begin
            y          <= 12'd0;
            frame_open <= 1'b0;
            pad_frame  <= 1'b0;
          end else begin
            y <= y + 12'd1;
          end
        end else begin
          x <= x + 11'd1;
        end
      end
    end
  end

  // field zone and markers of the entry
  assign zone_x = 2'(x >= cfg.zone_x0) + 2'(x >= cfg.zone_x1) + 2'(x >= cfg.zone_x2);
  assign zone_y = 2'(y >= cfg.zone_y0) + 2'(y >= cfg.zone_y1) + 2'(y >= cfg.zone_y2);

  always_comb begin
    next_data = '0;
    if (emit_drain) begin
      next_data.drain = 1'b1;
    end else begin
      next_data.zone       = {zone_y, zone_x};
      next_data.first8     = (x < 11'd8);
      next_data.marks.sof  = (x == 11'd0) && (y == 12'd0);
      next_data.marks.eol  = last_x;
      next_data.marks.eof  = last_x && last_y;
      if (emit_pixel) begin
        next_data.r = head.r;
        next_data.g = head.g;
        next_data.b = head.b;
      end
    end
  end

  // output register
  pse_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (emit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign empty = !frame_open && (drain_count == 4'd0) && !out_valid && !waiting_run;

endmodule
