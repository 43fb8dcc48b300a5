module pse_top
  import pse_pkg::*;
#(
  parameter int RELAX_STAGES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [11:0] pix_r,
  input  logic [11:0] pix_g,
  input  logic [11:0] pix_b,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_height,
  output logic [11:0] res_albedo,
  output logic        res_shadow,
  output logic        res_sof,
  output logic        res_eol,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_synced;
  logic reg_reset_synced;
  logic core_reset_n;
  logic reg_reset_n;
  logic core_running;
  logic reg_running;

  // configuration and control
  config_t      cfg;
  config_t      reg_cfg;
  logic         run;
  logic         abort;
  logic         reg_run;
  logic         reg_abort_toggle;
  logic         reg_coef_toggle;
  coef_cmd_t    reg_coef_cmd;
  logic         launch;
  logic         answer;
  logic         answer_idle;
  line_errors_t answer_errors;
  logic         answer_coef_done;
  logic [127:0] answer_coef_word;
  logic         coef_cmd_valid;
  coef_cmd_t    coef_cmd;
  logic         coef_rsp_valid;
  logic [127:0] coef_rsp_data;
  logic         frame_open;
  line_errors_t line_errors;

  // streams
  logic      ingress_valid;
  logic      ingress_ready;
  loop_in_t  ingress_data;
  logic      loop_valid;
  logic      loop_ready;
  solved_t   loop_data;
  logic      normalize_valid;
  logic      normalize_ready;
  gradient_t normalize_data;
  logic      integrate_valid;
  logic      integrate_ready;
  surface_t  integrate_data;
  logic      relax_valid [RELAX_STAGES];
  logic      relax_ready [RELAX_STAGES];
  surface_t  relax_data  [RELAX_STAGES];

  // unit empties
  logic                    ingress_empty;
  logic                    loop_empty;
  logic                    normalize_empty;
  logic                    integrate_empty;
  logic [RELAX_STAGES-1:0] relax_empty;
  logic                    egress_empty;
  logic                    units_empty;

  // reset synchronizers, bypassed in test mode
  pse_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_synced)
  );

  pse_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (1'b1),
    .q     (reg_reset_synced)
  );

  assign core_reset_n = test_mode ? core_rst_n : core_reset_synced;
  assign reg_reset_n  = test_mode ? reg_rst_n : reg_reset_synced;

  // the register side's view of the core reset: core_rst_n sampled by two
  // reg_clk stages, so that it falls and rises only on reg_clk edges. the
  // stages have no reset, so a register reset leaves them following the pin
  // and the register side never takes the core for running while it is held
  pse_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_seen (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // the core side's view of the register reset
  pse_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_reg_reset_seen (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (reg_rst_n),
    .q     (reg_running)
  );

  // register file and crossing
  pse_regs u_regs (
    .clk              (reg_clk),
    .rst_n            (reg_reset_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .core_running     (core_running),
    .cfg              (reg_cfg),
    .run              (reg_run),
    .abort_toggle     (reg_abort_toggle),
    .coef_toggle      (reg_coef_toggle),
    .coef_cmd         (reg_coef_cmd),
    .launch           (launch),
    .answer           (answer),
    .answer_idle      (answer_idle),
    .answer_errors    (answer_errors),
    .answer_coef_done (answer_coef_done),
    .answer_coef_word (answer_coef_word)
  );

  pse_config_sync u_config_sync (
    .scan_en          (scan_en),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .core_running     (core_running),
    .reg_cfg          (reg_cfg),
    .reg_run          (reg_run),
    .reg_abort_toggle (reg_abort_toggle),
    .reg_coef_toggle  (reg_coef_toggle),
    .reg_coef_cmd     (reg_coef_cmd),
    .launch           (launch),
    .answer           (answer),
    .answer_idle      (answer_idle),
    .answer_errors    (answer_errors),
    .answer_coef_done (answer_coef_done),
    .answer_coef_word (answer_coef_word),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .reg_running      (reg_running),
    .cfg              (cfg),
    .run              (run),
    .abort            (abort),
    .coef_cmd_valid   (coef_cmd_valid),
    .coef_cmd         (coef_cmd),
    .coef_rsp_valid   (coef_rsp_valid),
    .coef_rsp_data    (coef_rsp_data),
    .loop_empty       (loop_empty),
    .units_empty      (units_empty),
    .frame_open       (frame_open),
    .line_errors      (line_errors)
  );

  // pixel path
  pse_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .cfg        (cfg),
    .run        (run),
    .abort      (abort),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_r      (pix_r),
    .pix_g      (pix_g),
    .pix_b      (pix_b),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .out_valid  (ingress_valid),
    .out_ready  (ingress_ready),
    .out_data   (ingress_data),
    .frame_open (frame_open),
    .errors     (line_errors),
    .empty      (ingress_empty)
  );

  pse_loop u_loop (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .in_valid       (ingress_valid),
    .in_ready       (ingress_ready),
    .in_data        (ingress_data),
    .out_valid      (loop_valid),
    .out_ready      (loop_ready),
    .out_data       (loop_data),
    .coef_cmd_valid (coef_cmd_valid),
    .coef_cmd       (coef_cmd),
    .coef_rsp_valid (coef_rsp_valid),
    .coef_rsp_data  (coef_rsp_data),
    .empty          (loop_empty)
  );

  pse_normalize u_normalize (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg),
    .in_valid  (loop_valid),
    .in_ready  (loop_ready),
    .in_data   (loop_data),
    .out_valid (normalize_valid),
    .out_ready (normalize_ready),
    .out_data  (normalize_data),
    .empty     (normalize_empty)
  );

  pse_integrate u_integrate (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg),
    .in_valid  (normalize_valid),
    .in_ready  (normalize_ready),
    .in_data   (normalize_data),
    .out_valid (integrate_valid),
    .out_ready (integrate_ready),
    .out_data  (integrate_data),
    .empty     (integrate_empty)
  );

  // relaxation stages
  for (genvar stage = 0; stage < RELAX_STAGES; stage++) begin : g_relax
    logic [8:0] weight;
    logic       in_valid;
    logic       in_ready;
    surface_t   in_data;

    if (stage == 0) begin : g_first
      assign weight          = cfg.relax_w0;
      assign in_valid        = integrate_valid;
      assign in_data         = integrate_data;
      assign integrate_ready = in_ready;
    end else begin : g_next
      assign weight                 = (stage == 1) ? cfg.relax_w1 : cfg.relax_w2;
      assign in_valid               = relax_valid[stage-1];
      assign in_data                = relax_data[stage-1];
      assign relax_ready[stage-1]   = in_ready;
    end

    pse_relax u_relax (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .width     (cfg.width),
      .weight    (weight),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (relax_valid[stage]),
      .out_ready (relax_ready[stage]),
      .out_data  (relax_data[stage]),
      .empty     (relax_empty[stage])
    );
  end

  pse_egress u_egress (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (relax_valid[RELAX_STAGES-1]),
    .in_ready   (relax_ready[RELAX_STAGES-1]),
    .in_data    (relax_data[RELAX_STAGES-1]),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_height (res_height),
    .res_albedo (res_albedo),
    .res_shadow (res_shadow),
    .res_sof    (res_sof),
    .res_eol    (res_eol),
    .empty      (egress_empty)
  );

  assign units_empty = ingress_empty
                    && loop_empty
                    && normalize_empty
                    && integrate_empty
                    && (&relax_empty)
                    && egress_empty;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
