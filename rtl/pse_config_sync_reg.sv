module pse_config_sync_reg
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_running,
  input  config_t      cfg,
  input  logic         run,
  input  logic         abort_toggle,
  input  logic         coef_toggle,
  output logic         request_toggle,
  output config_t      snapshot_cfg,
  output logic         snapshot_run,
  output logic         snapshot_abort,
  output logic         snapshot_coef_toggle,
  input  logic         answer_toggle,
  input  logic         answer_idle,
  input  line_errors_t answer_errors,
  input  logic         answer_coef_done,
  output logic         launch,
  output logic         answer,
  output logic         idle,
  output line_errors_t errors,
  output logic         coef_done
);

  logic       answer_seen;
  logic       arrived;
  logic       waiting;
  logic [1:0] warm_up;
  logic       snapshot_clk;

  // three stages, one more than the core reset copy, so that a core reset
  // is always seen no later than the toggle change it causes
  pse_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_toggle),
    .q     (answer_seen)
  );

  // the first launch after a register reset waits two cycles, which the
  // crossing's SYNC_PENDING timing counts on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_up <= 2'b00;
    end else begin
      warm_up <= {warm_up[0], 1'b1};
    end
  end

  assign arrived = core_running && waiting && (answer_seen == request_toggle);
  assign launch  = core_running && warm_up[1] && !waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      answer         <= 1'b0;
    end else if (!core_running) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      answer         <= 1'b0;
    end else begin
      answer <= arrived;
      if (launch) begin
        request_toggle <= !request_toggle;
        waiting        <= 1'b1;
      end else if (arrived) begin
        waiting <= 1'b0;
      end
    end
  end

  // answer fields, held by the core until the next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle      <= 1'b0;
      errors    <= '0;
      coef_done <= 1'b0;
    end else if (arrived) begin
      idle      <= answer_idle;
      errors    <= answer_errors;
      coef_done <= answer_coef_done;
    end
  end

  // the snapshot has no reset, so a register reset never changes it while
  // the core may be loading it
  pse_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_cfg         <= cfg;
    snapshot_run         <= run;
    snapshot_abort       <= abort_toggle;
    snapshot_coef_toggle <= coef_toggle;
  end

endmodule
