module pse_config_sync
  import pse_pkg::*;
(
  input  logic         scan_en,

  // register side
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         core_running,
  input  config_t      reg_cfg,
  input  logic         reg_run,
  input  logic         reg_abort_toggle,
  input  logic         reg_coef_toggle,
  input  coef_cmd_t    reg_coef_cmd,
  output logic         launch,
  output logic         answer,
  output logic         answer_idle,
  output line_errors_t answer_errors,
  output logic         answer_coef_done,
  output logic [127:0] answer_coef_word,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_running,
  output config_t      cfg,
  output logic         run,
  output logic         abort,
  output logic         coef_cmd_valid,
  output coef_cmd_t    coef_cmd,
  input  logic         coef_rsp_valid,
  input  logic [127:0] coef_rsp_data,
  input  logic         loop_empty,
  input  logic         units_empty,
  input  logic         frame_open,
  input  line_errors_t line_errors
);

  logic         request_toggle;
  config_t      snapshot_cfg;
  logic         snapshot_run;
  logic         snapshot_abort;
  logic         snapshot_coef_toggle;
  logic         answer_toggle;
  logic         core_answer_idle;
  line_errors_t core_answer_errors;
  logic         core_answer_coef_done;

  pse_config_sync_reg u_reg_side (
    .clk                  (reg_clk),
    .rst_n                (reg_rst_n),
    .scan_en              (scan_en),
    .core_running         (core_running),
    .cfg                  (reg_cfg),
    .run                  (reg_run),
    .abort_toggle         (reg_abort_toggle),
    .coef_toggle          (reg_coef_toggle),
    .request_toggle       (request_toggle),
    .snapshot_cfg         (snapshot_cfg),
    .snapshot_run         (snapshot_run),
    .snapshot_abort       (snapshot_abort),
    .snapshot_coef_toggle (snapshot_coef_toggle),
    .answer_toggle        (answer_toggle),
    .answer_idle          (core_answer_idle),
    .answer_errors        (core_answer_errors),
    .answer_coef_done     (core_answer_coef_done),
    .launch               (launch),
    .answer               (answer),
    .idle                 (answer_idle),
    .errors               (answer_errors),
    .coef_done            (answer_coef_done)
  );

  pse_config_sync_core u_core_side (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .reg_running          (reg_running),
    .request_toggle       (request_toggle),
    .snapshot_cfg         (snapshot_cfg),
    .snapshot_run         (snapshot_run),
    .snapshot_abort       (snapshot_abort),
    .snapshot_coef_toggle (snapshot_coef_toggle),
    .snapshot_coef_cmd    (reg_coef_cmd),
    .answer_toggle        (answer_toggle),
    .answer_idle          (core_answer_idle),
    .answer_errors        (core_answer_errors),
    .answer_coef_done     (core_answer_coef_done),
    .answer_coef_word     (answer_coef_word),
    .cfg                  (cfg),
    .run                  (run),
    .abort                (abort),
    .coef_cmd_valid       (coef_cmd_valid),
    .coef_cmd             (coef_cmd),
    .coef_rsp_valid       (coef_rsp_valid),
    .coef_rsp_data        (coef_rsp_data),
    .loop_empty           (loop_empty),
    .units_empty          (units_empty),
    .frame_open           (frame_open),
    .line_errors          (line_errors)
  );

endmodule
