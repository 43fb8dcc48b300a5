module pse_egress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  pse_pkg::surface_t  in_data,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [15:0]        res_height,
  output logic [11:0]        res_albedo,
  output logic               res_shadow,
  output logic               res_sof,
  output logic               res_eol,
  output logic               empty
);

  import pse_pkg::*;

  logic gated_clk;
  logic held;
  logic [30:0] result;

  pse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | held),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // the buffer head drives the ports and is reset to keep X off them
  pse_skid_buffer #(
    .WIDTH      (31),
    .RESET_DATA (1'b1)
  ) u_result (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_data.height, in_data.albedo, in_data.shadow, in_data.marks.sof, in_data.marks.eol}),
    .out_valid (held),
    .out_ready (res_ready),
    .out_data  (result)
  );

  assign res_valid  = held;
  assign res_height = result[30:15];
  assign res_albedo = result[14:3];
  assign res_shadow = result[2];
  assign res_sof    = result[1];
  assign res_eol    = result[0];
  assign empty      = ~held;

endmodule
