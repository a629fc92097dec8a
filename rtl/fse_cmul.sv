// ============================================================================
// fse_cmul.sv  Pipelined exact product a * conj(b)
// ============================================================================

module fse_cmul #(
  parameter int WIDTH = 11
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   a_re,
  input  logic signed [WIDTH-1:0]   a_im,
  input  logic signed [WIDTH-1:0]   b_re,
  input  logic signed [WIDTH-1:0]   b_im,
  output logic signed [2*WIDTH:0]   p_re,
  output logic signed [2*WIDTH:0]   p_im
);

  // The multiplier operand b is cut into two unsigned 4-bit digits and a
  // signed top digit, so that the first stage holds only short multipliers.
  localparam int HIGH   = WIDTH - 8;
  localparam int DIGITP = WIDTH + 4;
  localparam int HIGHP  = WIDTH + HIGH;
  localparam int FULL   = 2 * WIDTH;

  logic signed [4:0]      b_re_low;
  logic signed [4:0]      b_re_mid;
  logic signed [HIGH-1:0] b_re_high;
  logic signed [4:0]      b_im_low;
  logic signed [4:0]      b_im_mid;
  logic signed [HIGH-1:0] b_im_high;

  assign b_re_low  = {1'b0, b_re[3:0]};
  assign b_re_mid  = {1'b0, b_re[7:4]};
  assign b_re_high = b_re[WIDTH-1:8];
  assign b_im_low  = {1'b0, b_im[3:0]};
  assign b_im_mid  = {1'b0, b_im[7:4]};
  assign b_im_high = b_im[WIDTH-1:8];

  // ---------------------------------------------------------------------------
  // Stage 1, digit products
  // ---------------------------------------------------------------------------

  logic signed [DIGITP-1:0] rr_low;
  logic signed [DIGITP-1:0] rr_mid;
  logic signed [HIGHP-1:0]  rr_high;
  logic signed [DIGITP-1:0] ii_low;
  logic signed [DIGITP-1:0] ii_mid;
  logic signed [HIGHP-1:0]  ii_high;
  logic signed [DIGITP-1:0] ir_low;
  logic signed [DIGITP-1:0] ir_mid;
  logic signed [HIGHP-1:0]  ir_high;
  logic signed [DIGITP-1:0] ri_low;
  logic signed [DIGITP-1:0] ri_mid;
  logic signed [HIGHP-1:0]  ri_high;

  always_ff @(posedge clk) begin
    rr_low  <= a_re * b_re_low;
    rr_mid  <= a_re * b_re_mid;
    rr_high <= a_re * b_re_high;
    ii_low  <= a_im * b_im_low;
    ii_mid  <= a_im * b_im_mid;
    ii_high <= a_im * b_im_high;
    ir_low  <= a_im * b_re_low;
    ir_mid  <= a_im * b_re_mid;
    ir_high <= a_im * b_re_high;
    ri_low  <= a_re * b_im_low;
    ri_mid  <= a_re * b_im_mid;
    ri_high <= a_re * b_im_high;
  end

  // ---------------------------------------------------------------------------
  // Stage 2, full products
  // ---------------------------------------------------------------------------

  logic signed [FULL-1:0] rr;
  logic signed [FULL-1:0] ii;
  logic signed [FULL-1:0] ir;
  logic signed [FULL-1:0] ri;

  always_ff @(posedge clk) begin
    rr <= (FULL'(rr_high) <<< 8) + (FULL'(rr_mid) <<< 4) + FULL'(rr_low);
    ii <= (FULL'(ii_high) <<< 8) + (FULL'(ii_mid) <<< 4) + FULL'(ii_low);
    ir <= (FULL'(ir_high) <<< 8) + (FULL'(ir_mid) <<< 4) + FULL'(ir_low);
    ri <= (FULL'(ri_high) <<< 8) + (FULL'(ri_mid) <<< 4) + FULL'(ri_low);
  end

  // ---------------------------------------------------------------------------
  // Stage 3, real and imaginary parts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    p_re <= (FULL + 1)'(rr) + (FULL + 1)'(ii);
    p_im <= (FULL + 1)'(ir) - (FULL + 1)'(ri);
  end

endmodule
