// ============================================================================
// fse_loop.sv  Loop filter from three skews to four delay words
// ============================================================================

module fse_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               update,
  input  logic signed [15:0] skew_xiq,
  input  logic signed [15:0] skew_yiq,
  input  logic signed [15:0] skew_xy,
  input  logic [2:0]         gain_iq,
  input  logic [2:0]         gain_xy,
  input  logic               loop_en,
  output logic [11:0]        dly_xi,
  output logic [11:0]        dly_xq,
  output logic [11:0]        dly_yi,
  output logic [11:0]        dly_yq,
  output logic               dly_valid
);

  function automatic logic [11:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      saturate = 12'h7ff;
    end else if (value < -18'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Increments
  // --------------------------------------------------------------------------
  logic               step_valid;
  logic signed [14:0] step_x;
  logic signed [14:0] step_y;
  logic signed [14:0] step_xy;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    step_x  <= 15'((skew_xiq >>> 1) >>> gain_iq);
    step_y  <= 15'((skew_yiq >>> 1) >>> gain_iq);
    step_xy <= 15'((skew_xy >>> 1) >>> gain_xy);
  end

  // --------------------------------------------------------------------------
  // Delay words
  // --------------------------------------------------------------------------
  logic signed [17:0] next_xi;
  logic signed [17:0] next_xq;
  logic signed [17:0] next_yi;
  logic signed [17:0] next_yq;

  assign next_xi = 18'($signed(dly_xi)) + 18'(step_x) + 18'(step_xy);
  assign next_xq = 18'($signed(dly_xq)) - 18'(step_x) + 18'(step_xy);
  assign next_yi = 18'($signed(dly_yi)) + 18'(step_y) - 18'(step_xy);
  assign next_yq = 18'($signed(dly_yq)) - 18'(step_y) - 18'(step_xy);

  always_ff @(posedge clk) begin
    if (rst) begin
      dly_xi    <= '0;
      dly_xq    <= '0;
      dly_yi    <= '0;
      dly_yq    <= '0;
      dly_valid <= 1'b0;
    end else begin
      dly_valid <= step_valid;
      if (step_valid && loop_en) begin
        dly_xi <= saturate(next_xi);
        dly_xq <= saturate(next_xq);
        dly_yi <= saturate(next_yi);
        dly_yq <= saturate(next_yq);
      end
    end
  end

endmodule
