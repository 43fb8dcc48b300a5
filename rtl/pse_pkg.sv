package pse_pkg;

  // markers carried with every pixel and result
  typedef struct packed {
    logic sof;
    logic eol;
    logic eof;
  } marks_t;

  // ingress to shadow loop (one entry per advance)
  typedef struct packed {
    logic        drain;
    logic [11:0] r;
    logic [11:0] g;
    logic [11:0] b;
    logic [3:0]  zone;
    logic        first8;
    marks_t      marks;
  } loop_in_t;

  // shadow loop to normalizer
  typedef struct packed {
    logic signed [11:0] gx;
    logic signed [11:0] gy;
    logic signed [11:0] gz;
    logic               shadow;
    marks_t             marks;
  } solved_t;

  // normalizer to integrator
  typedef struct packed {
    logic        [11:0] albedo;
    logic signed [15:0] p;
    logic signed [15:0] q;
    logic               shadow;
    marks_t             marks;
  } gradient_t;

  // integrator to relaxation stages to egress
  typedef struct packed {
    logic signed [15:0] height;
    logic signed [15:0] div;
    logic        [11:0] albedo;
    logic               shadow;
    marks_t             marks;
  } surface_t;

  // configuration as held in the core
  typedef struct packed {
    logic        [10:0] width;
    logic        [11:0] height;
    logic        [10:0] zone_x0;
    logic        [10:0] zone_x1;
    logic        [10:0] zone_x2;
    logic        [11:0] zone_y0;
    logic        [11:0] zone_y1;
    logic        [11:0] zone_y2;
    logic        [7:0]  thresh_r;
    logic        [7:0]  thresh_g;
    logic        [7:0]  thresh_b;
    logic        [13:0] dark;
    logic        [13:0] nz_min;
    logic        [3:0]  leak_shift;
    logic        [8:0]  relax_w0;
    logic        [8:0]  relax_w1;
    logic        [8:0]  relax_w2;
    logic signed [11:0] fwd0;
    logic signed [11:0] fwd1;
    logic signed [11:0] fwd2;
    logic signed [11:0] fwd3;
    logic signed [11:0] fwd4;
    logic signed [11:0] fwd5;
    logic signed [11:0] fwd6;
    logic signed [11:0] fwd7;
    logic signed [11:0] fwd8;
  } config_t;

  // reset values, as in the register map
  localparam config_t CONFIG_RESET = '{
    width:      11'd1024,
    height:     12'd1024,
    zone_x0:    11'd256,
    zone_x1:    11'd512,
    zone_x2:    11'd768,
    zone_y0:    12'd256,
    zone_y1:    12'd512,
    zone_y2:    12'd768,
    thresh_r:   8'd32,
    thresh_g:   8'd32,
    thresh_b:   8'd32,
    dark:       14'd64,
    nz_min:     14'd2048,
    leak_shift: 4'd6,
    relax_w0:   9'd256,
    relax_w1:   9'd256,
    relax_w2:   9'd256,
    fwd0:       12'sd1024,
    fwd1:       12'sd0,
    fwd2:       12'sd0,
    fwd3:       12'sd0,
    fwd4:       12'sd1024,
    fwd5:       12'sd0,
    fwd6:       12'sd0,
    fwd7:       12'sd0,
    fwd8:       12'sd1024
  };

  // coefficient command from the register side, carried out while stopped
  typedef struct packed {
    logic         write;
    logic [5:0]   addr;
    logic [127:0] data;
  } coef_cmd_t;

  // line-error events of the ingress
  typedef struct packed {
    logic short_line;
    logic long_line;
    logic early_sof;
    logic no_sof;
  } line_errors_t;

endpackage
