// ============================================================================
// fse_sep.sv  Tributary separation of one mirror bin pair
// ============================================================================

module fse_sep (
  input  logic        clk,
  input  logic [79:0] tap_data,
  output logic [87:0] tributary_x,
  output logic [87:0] tributary_y,
  output logic [79:0] bin_k
);

  // receive register, so that the wire from the slot select has a whole cycle
  logic [79:0] tap_word;

  always_ff @(posedge clk) begin
    tap_word <= tap_data;
  end

  // tap word fields, 10-bit two's complement
  logic signed [9:0] xk_i;
  logic signed [9:0] xk_q;
  logic signed [9:0] xm_i;
  logic signed [9:0] xm_q;
  logic signed [9:0] yk_i;
  logic signed [9:0] yk_q;
  logic signed [9:0] ym_i;
  logic signed [9:0] ym_q;

  assign xk_i = tap_word[79:70];
  assign xk_q = tap_word[69:60];
  assign xm_i = tap_word[59:50];
  assign xm_q = tap_word[49:40];
  assign yk_i = tap_word[39:30];
  assign yk_q = tap_word[29:20];
  assign ym_i = tap_word[19:10];
  assign ym_q = tap_word[9:0];

  // exact 11-bit sums
  logic signed [10:0] xi_re;
  logic signed [10:0] xi_im;
  logic signed [10:0] xq_re;
  logic signed [10:0] xq_im;
  logic signed [10:0] yi_re;
  logic signed [10:0] yi_im;
  logic signed [10:0] yq_re;
  logic signed [10:0] yq_im;

  assign xi_re = 11'(xk_i) + 11'(xm_i);
  assign xi_im = 11'(xk_q) - 11'(xm_q);
  assign xq_re = 11'(xk_q) + 11'(xm_q);
  assign xq_im = 11'(xm_i) - 11'(xk_i);
  assign yi_re = 11'(yk_i) + 11'(ym_i);
  assign yi_im = 11'(yk_q) - 11'(ym_q);
  assign yq_re = 11'(yk_q) + 11'(ym_q);
  assign yq_im = 11'(ym_i) - 11'(yk_i);

  // Output register, once for the real and once for the imaginary part of
  // each product, since one copy would drive every partial product of both.
  always_ff @(posedge clk) begin
    tributary_x <= {2{xi_re, xi_im, xq_re, xq_im}};
    tributary_y <= {2{yi_re, yi_im, yq_re, yq_im}};
    bin_k       <= {2{xk_i, xk_q, yk_i, yk_q}};
  end

endmodule
