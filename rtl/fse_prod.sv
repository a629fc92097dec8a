// ============================================================================
// fse_prod.sv  Three lane statistics of one bin pair
// ============================================================================

module fse_prod (
  input  logic         clk,
  input  logic [87:0]  tributary_x,
  input  logic [87:0]  tributary_y,
  input  logic [79:0]  bin_k,
  output logic [383:0] stat
);

  // Statistic s is {re_sum, re_carry, im_sum, im_carry} at [128s+127:128s].
  // Each part is its sum row plus its carry row modulo 2^32.

  // XIQ = XI * conj(XQ)
  fse_cmul #(.WIDTH(11)) u_xiq (
    .clk         (clk),
    .re_operands (tributary_x[43:0]),
    .im_operands (tributary_x[87:44]),
    .re_sum      (stat[127:96]),
    .re_carry    (stat[95:64]),
    .im_sum      (stat[63:32]),
    .im_carry    (stat[31:0])
  );

  // YIQ = YI * conj(YQ)
  fse_cmul #(.WIDTH(11)) u_yiq (
    .clk         (clk),
    .re_operands (tributary_y[43:0]),
    .im_operands (tributary_y[87:44]),
    .re_sum      (stat[255:224]),
    .re_carry    (stat[223:192]),
    .im_sum      (stat[191:160]),
    .im_carry    (stat[159:128])
  );

  // SXY = X(k) * conj(Y(k)), taken from the tap values of bin k
  fse_cmul #(.WIDTH(10)) u_sxy (
    .clk         (clk),
    .re_operands (bin_k[39:0]),
    .im_operands (bin_k[79:40]),
    .re_sum      (stat[383:352]),
    .re_carry    (stat[351:320]),
    .im_sum      (stat[319:288]),
    .im_carry    (stat[287:256])
  );

endmodule
