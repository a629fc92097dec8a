// ============================================================================
// fse_cordic.sv  14-bit vectoring CORDIC, one iteration a stage
// ============================================================================

module fse_cordic #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic signed [10:0]   in_re,
  input  logic signed [10:0]   in_im,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [13:0]   phase,
  output logic [11:0]          weight,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int ITERATIONS = 14;
  localparam int WIDTH      = 13;

  function automatic logic [15:0] arctangent(input int index);
    case (index)
      0:       arctangent = 16'd8192;
      1:       arctangent = 16'd4836;
      2:       arctangent = 16'd2555;
      3:       arctangent = 16'd1297;
      4:       arctangent = 16'd651;
      5:       arctangent = 16'd326;
      6:       arctangent = 16'd163;
      7:       arctangent = 16'd81;
      8:       arctangent = 16'd41;
      9:       arctangent = 16'd20;
      10:      arctangent = 16'd10;
      11:      arctangent = 16'd5;
      12:      arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x     [ITERATIONS+1];
  logic signed [WIDTH-1:0] y     [ITERATIONS+1];
  logic [15:0]             z     [ITERATIONS+1];
  logic                    valid [ITERATIONS+1];
  logic [TAG_WIDTH-1:0]    tag   [ITERATIONS+1];

  logic signed [WIDTH-1:0] re_wide;
  logic signed [WIDTH-1:0] im_wide;

  assign re_wide = WIDTH'(in_re);
  assign im_wide = WIDTH'(in_im);

  // Left half-plane folded by a half turn
  always_ff @(posedge clk) begin
    if (in_re < 0) begin
      x[0] <= -re_wide;
      y[0] <= -im_wide;
      z[0] <= 16'h8000;
    end else begin
      x[0] <= re_wide;
      y[0] <= im_wide;
      z[0] <= 16'h0000;
    end
    tag[0] <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  // Micro-rotations
  for (genvar i = 0; i < ITERATIONS; i++) begin : gen_stage
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;

    assign x_shifted = x[i] >>> i;
    assign y_shifted = y[i] >>> i;

    always_ff @(posedge clk) begin
      if (y[i] >= 0) begin
        x[i+1] <= x[i] + y_shifted;
        y[i+1] <= y[i] - x_shifted;
        z[i+1] <= z[i] + arctangent(i);
      end else begin
        x[i+1] <= x[i] - y_shifted;
        y[i+1] <= y[i] + x_shifted;
        z[i+1] <= z[i] - arctangent(i);
      end
      tag[i+1] <= tag[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end
  end

  // The final x never exceeds 2,400, so its low 12 bits are the magnitude
  assign out_valid = valid[ITERATIONS];
  assign phase     = z[ITERATIONS][15:2];
  assign weight    = x[ITERATIONS][11:0];
  assign out_tag   = tag[ITERATIONS];

endmodule
