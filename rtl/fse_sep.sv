// ============================================================================
// fse_sep.sv  Tributary separation of one mirror bin pair
// ============================================================================

module fse_sep (
  input  logic        clk,
  input  logic        rst,

  input  logic [79:0] tap_data,
  input  logic        in_valid,
  input  logic [6:0]  in_addr,
  input  logic        in_first,
  input  logic        in_final,

  output logic [43:0] tributary_x,
  output logic [43:0] tributary_y,
  output logic [39:0] bin_k,
  output logic        out_valid,
  output logic [6:0]  out_addr,
  output logic        out_first,
  output logic        out_final
);

  // tap word fields, 10-bit two's complement
  logic signed [9:0] xk_i;
  logic signed [9:0] xk_q;
  logic signed [9:0] xm_i;
  logic signed [9:0] xm_q;
  logic signed [9:0] yk_i;
  logic signed [9:0] yk_q;
  logic signed [9:0] ym_i;
  logic signed [9:0] ym_q;

  assign xk_i = tap_data[79:70];
  assign xk_q = tap_data[69:60];
  assign xm_i = tap_data[59:50];
  assign xm_q = tap_data[49:40];
  assign yk_i = tap_data[39:30];
  assign yk_q = tap_data[29:20];
  assign ym_i = tap_data[19:10];
  assign ym_q = tap_data[9:0];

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

  // output register
  always_ff @(posedge clk) begin
    tributary_x <= {xi_re, xi_im, xq_re, xq_im};
    tributary_y <= {yi_re, yi_im, yq_re, yq_im};
    bin_k       <= {xk_i, xk_q, yk_i, yk_q};
    out_addr    <= in_addr;
    out_first   <= in_first;
    out_final   <= in_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
