// ============================================================================
// fse_prod.sv  Three lane statistics of one bin pair
// ============================================================================

module fse_prod (
  input  logic         clk,
  input  logic [43:0]  tributary_x,
  input  logic [43:0]  tributary_y,
  input  logic [39:0]  bin_k,
  output logic [137:0] stat
);

  // XIQ = XI * conj(XQ)
  logic signed [22:0] xiq_re;
  logic signed [22:0] xiq_im;

  fse_cmul #(.WIDTH(11)) u_xiq (
    .clk  (clk),
    .a_re (tributary_x[43:33]),
    .a_im (tributary_x[32:22]),
    .b_re (tributary_x[21:11]),
    .b_im (tributary_x[10:0]),
    .p_re (xiq_re),
    .p_im (xiq_im)
  );

  // YIQ = YI * conj(YQ)
  logic signed [22:0] yiq_re;
  logic signed [22:0] yiq_im;

  fse_cmul #(.WIDTH(11)) u_yiq (
    .clk  (clk),
    .a_re (tributary_y[43:33]),
    .a_im (tributary_y[32:22]),
    .b_re (tributary_y[21:11]),
    .b_im (tributary_y[10:0]),
    .p_re (yiq_re),
    .p_im (yiq_im)
  );

  // SXY = X(k) * conj(Y(k)), taken from the tap values of bin k
  logic signed [20:0] sxy_re;
  logic signed [20:0] sxy_im;

  fse_cmul #(.WIDTH(10)) u_sxy (
    .clk  (clk),
    .a_re (bin_k[39:30]),
    .a_im (bin_k[29:20]),
    .b_re (bin_k[19:10]),
    .b_im (bin_k[9:0]),
    .p_re (sxy_re),
    .p_im (sxy_im)
  );

  assign stat[45:0]   = {xiq_re, xiq_im};
  assign stat[91:46]  = {yiq_re, yiq_im};
  assign stat[137:92] = {{2{sxy_re[20]}}, sxy_re, {2{sxy_im[20]}}, sxy_im};

endmodule
