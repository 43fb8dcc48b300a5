module pse_config_sync_core
  import pse_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          reg_running,
  input  logic          request_toggle,
  input  config_t       snapshot_cfg,
  input  logic          snapshot_run,
  input  logic          snapshot_abort,
  input  logic          snapshot_coef_toggle,
  input  coef_cmd_t     snapshot_coef_cmd,
  output logic          answer_toggle,
  output logic          answer_idle,
  output line_errors_t  answer_errors,
  output logic          answer_coef_done,
  output logic [127:0]  answer_coef_word,
  output config_t       cfg,
  output logic          run,
  output logic          abort,
  output logic          coef_cmd_valid,
  output coef_cmd_t     coef_cmd,
  input  logic          coef_rsp_valid,
  input  logic [127:0]  coef_rsp_data,
  input  logic          loop_empty,
  input  logic          units_empty,
  input  logic          frame_open,
  input  line_errors_t  line_errors
);

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    DECIDE,
    ISSUE,
    WAIT_RESPONSE,
    ANSWER
  } state_t;

  state_t       state;
  logic         request_seen;
  logic         idle;
  logic         request;
  logic         stopped;
  logic         loaded;
  logic         run_captured;
  logic         abort_captured;
  logic         coef_captured;
  logic         abort_record;
  logic         coef_record;
  logic         done_record;
  logic         coef_outstanding;
  logic         start_command;
  line_errors_t error_events;
  logic         cfg_clk;
  logic         command_clk;
  logic         word_clk;

  // three stages, one more than the register reset copy, so that a register
  // reset is always seen no later than the toggle change it causes
  pse_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // stopped: run clear, no frame open, every unit empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !run && !frame_open && units_empty;
    end
  end

  assign stopped = idle && !run;

  assign request = reg_running
                && (state == WAIT_REQUEST)
                && (request_seen != answer_toggle)
                && !coef_outstanding;

  assign start_command = reg_running
                      && (state == DECIDE)
                      && loaded
                      && (coef_captured != coef_record);

  // configuration loads only while stopped. the gate stays open during
  // reset, so a reset held from power-up reaches cfg in simulation too
  pse_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    ((request && stopped) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CONFIG_RESET;
    end else begin
      cfg <= snapshot_cfg;
    end
  end

  pse_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start_command || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_cmd <= '0;
    end else begin
      coef_cmd <= snapshot_coef_cmd;
    end
  end

  // handshake sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= WAIT_REQUEST;
      answer_toggle  <= 1'b0;
      loaded         <= 1'b0;
      run_captured   <= 1'b0;
      abort_captured <= 1'b0;
      coef_captured  <= 1'b0;
      abort_record   <= 1'b0;
      coef_record    <= 1'b0;
      done_record    <= 1'b0;
      error_events   <= '0;
      run            <= 1'b0;
      abort          <= 1'b0;
      coef_cmd_valid <= 1'b0;
    end else if (!reg_running) begin
      state          <= WAIT_REQUEST;
      answer_toggle  <= 1'b0;
      abort_record   <= 1'b0;
      coef_record    <= 1'b0;
      done_record    <= 1'b0;
      error_events   <= '0;
      abort          <= 1'b0;
      coef_cmd_valid <= 1'b0;
    end else begin
      abort          <= 1'b0;
      coef_cmd_valid <= 1'b0;
      error_events   <= error_events | line_errors;

      case (state)
        WAIT_REQUEST: begin
          if (request) begin
            loaded         <= stopped;
            run_captured   <= snapshot_run;
            abort_captured <= snapshot_abort;
            coef_captured  <= snapshot_coef_toggle;
            state          <= DECIDE;
          end
        end

        DECIDE: begin
          if (start_command) begin
            coef_record <= coef_captured;
            state       <= ISSUE;
          end else begin
            state <= ANSWER;
          end
        end

        ISSUE: begin
          if (loop_empty && !coef_outstanding) begin
            coef_cmd_valid <= 1'b1;
            state          <= WAIT_RESPONSE;
          end
        end

        WAIT_RESPONSE: begin
          if (coef_rsp_valid) begin
            done_record <= coef_record;
            state       <= ANSWER;
          end
        end

        ANSWER: begin
          run           <= run_captured;
          abort         <= (abort_captured != abort_record);
          abort_record  <= abort_captured;
          answer_toggle <= !answer_toggle;
          error_events  <= '0;
          state         <= WAIT_REQUEST;
        end

        default: begin
          state <= WAIT_REQUEST;
        end
      endcase
    end
  end

  // a command left behind by a register reset still owns the loop until it answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_outstanding <= 1'b0;
    end else if (coef_cmd_valid) begin
      coef_outstanding <= 1'b1;
    end else if (coef_rsp_valid) begin
      coef_outstanding <= 1'b0;
    end
  end

  // answer fields have no reset, so a core reset never changes them while
  // the register side may be sampling them
  always_ff @(posedge clk) begin
    if (reg_running && (state == ANSWER)) begin
      answer_idle      <= loaded && !run_captured;
      answer_errors    <= error_events | line_errors;
      answer_coef_done <= done_record;
    end
  end

  pse_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (coef_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    answer_coef_word <= coef_rsp_data;
  end

endmodule
