// ============================================================================
// fse_cordic.sv  14-bit vectoring CORDIC, pipelined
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
  localparam int X_WIDTH    = 12;
  localparam int COPIES     = 5;

  // Copies of the direction flag, one for each group of readers
  localparam int TURN_X_LOW  = 0;
  localparam int TURN_X_HIGH = 1;
  localparam int TURN_Y_LOW  = 2;
  localparam int TURN_Y_HIGH = 3;
  localparam int TURN_Z      = 4;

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

  // Width of y ahead of iteration i. The widths are the exact ranges over all
  // 2^22 inputs, so y can be formed modulo 2^width with no loss. x stays in
  // [0, 2389] and is kept unsigned in 12 bits.
  function automatic int y_width(input int index);
    case (index)
      0, 1, 2: y_width = 12;
      3:       y_width = 11;
      4, 5:    y_width = 9;
      6:       y_width = 8;
      7:       y_width = 7;
      8:       y_width = 6;
      9, 10:   y_width = 5;
      default: y_width = 4;
    endcase
  endfunction

  // The first six iterations take two stages each, the low halves first and
  // the high halves with their carries in the second. From iteration 6 on,
  // y has at most eight bits and the step of x at most one.
  localparam int SPLIT = 6;
  localparam int LOW   = X_WIDTH / 2;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  // The angle runs one iteration behind in its high byte: iteration i adds
  // its low byte and leaves the carry, the high byte takes it a cycle later.
  // Nothing is pending at the fold.
  logic [X_WIDTH-1:0]   x          [ITERATIONS+1];
  logic [COPIES-1:0]    turn       [ITERATIONS];
  logic [7:0]           angle_low  [1:ITERATIONS];
  logic [7:0]           angle_high [ITERATIONS+1];
  logic                 angle_carry[1:ITERATIONS];
  logic                 angle_turn [1:ITERATIONS];
  logic                 valid      [ITERATIONS+1];
  logic [TAG_WIDTH-1:0] tag        [ITERATIONS+1];

  for (genvar i = 0; i < ITERATIONS; i++) begin : gen_y
    logic [y_width(i)-1:0] y;
  end

  // --------------------------------------------------------------------------
  // Fold
  // --------------------------------------------------------------------------
  // The left half-plane is folded by a half turn
  logic        fold;
  logic [11:0] re_wide;
  logic [11:0] im_wide;

  assign fold    = in_re[10];
  assign re_wide = 12'(in_re);
  assign im_wide = 12'(in_im);

  always_ff @(posedge clk) begin
    x[0]          <= fold ? -re_wide : re_wide;
    gen_y[0].y    <= fold ? -im_wide : im_wide;
    turn[0]       <= {COPIES{fold ? (in_im <= 0) : !in_im[10]}};
    angle_high[0] <= fold ? 8'h80 : 8'h00;
    tag[0]        <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Micro-rotations
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < ITERATIONS; i++) begin : gen_stage
    localparam logic [15:0] ANGLE         = arctangent(i);
    localparam logic [15:0] PENDING_ANGLE = arctangent((i == 0) ? 0 : i - 1);
    localparam int          NEXT_WIDTH    = (i + 1 < ITERATIONS) ? y_width(i + 1) : 1;
    localparam int          HALF          = NEXT_WIDTH / 2;

    // x never decreases: its step is y >>> i for y >= 0 and the complement of
    // y >>> i with a carry for y < 0, so the step has no bits above X_STEP
    localparam int X_STEP = (y_width(i) - i - 1 > 1) ? y_width(i) - i - 1 : 1;

    logic [X_STEP-1:0] x_step;

    assign x_step = X_STEP'($signed(gen_y[i].y) >>> i)
                    ^ X_STEP'({{(X_WIDTH - LOW){!turn[i][TURN_X_HIGH]}}, {LOW{!turn[i][TURN_X_LOW]}}});

    // Angle: low byte now, high byte of the previous iteration
    logic [7:0] low_in;
    logic       carry_in;
    logic [7:0] low_operand;
    logic [8:0] low_sum;
    logic [7:0] high_operand;
    logic [7:0] high_sum;

    assign low_operand = turn[i][TURN_Z] ? ANGLE[7:0] : ~ANGLE[7:0];

    if (i == 0) begin : gen_fold_angle
      assign low_in       = 8'h00;
      assign carry_in     = 1'b0;
      assign high_operand = 8'h00;
    end else begin : gen_pending_angle
      assign low_in       = angle_low[i];
      assign carry_in     = angle_carry[i];
      assign high_operand = angle_turn[i] ? PENDING_ANGLE[15:8] : ~PENDING_ANGLE[15:8];
    end

    assign low_sum  = {1'b0, low_in} + {1'b0, low_operand} + 9'(!turn[i][TURN_Z]);
    assign high_sum = angle_high[i] + high_operand + 8'(carry_in);

    if (i < SPLIT) begin : gen_split
      // First stage: low halves, high halves of the operands held
      logic [X_WIDTH-1:0]         x_operand;
      logic [NEXT_WIDTH-1:0]      y_kept;
      logic [NEXT_WIDTH-1:0]      y_operand;

      logic [LOW:0]               x_low;
      logic [X_WIDTH-LOW-1:0]     x_high;
      logic [X_WIDTH-LOW-1:0]     x_high_operand;
      logic [HALF:0]              y_low;
      logic [NEXT_WIDTH-HALF-1:0] y_high;
      logic [NEXT_WIDTH-HALF-1:0] y_high_operand;
      logic [7:0]                 held_angle_low;
      logic [7:0]                 held_angle_high;
      logic                       held_angle_carry;
      logic                       held_angle_turn;
      logic                       held_valid;
      logic [TAG_WIDTH-1:0]       held_tag;

      assign x_operand = X_WIDTH'(x_step);
      assign y_kept    = NEXT_WIDTH'(gen_y[i].y);
      assign y_operand = NEXT_WIDTH'(x[i] >> i)
                         ^ {{(NEXT_WIDTH - HALF){turn[i][TURN_Y_HIGH]}}, {HALF{turn[i][TURN_Y_LOW]}}};

      always_ff @(posedge clk) begin
        x_low            <= {1'b0, x[i][LOW-1:0]} + {1'b0, x_operand[LOW-1:0]}
                            + (LOW+1)'(!turn[i][TURN_X_LOW]);
        x_high           <= x[i][X_WIDTH-1:LOW];
        x_high_operand   <= x_operand[X_WIDTH-1:LOW];
        y_low            <= {1'b0, y_kept[HALF-1:0]} + {1'b0, y_operand[HALF-1:0]}
                            + (HALF+1)'(turn[i][TURN_Y_LOW]);
        y_high           <= y_kept[NEXT_WIDTH-1:HALF];
        y_high_operand   <= y_operand[NEXT_WIDTH-1:HALF];
        held_angle_low   <= low_sum[7:0];
        held_angle_carry <= low_sum[8];
        held_angle_turn  <= turn[i][TURN_Z];
        held_angle_high  <= high_sum;
        held_tag         <= tag[i];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= valid[i];
        end
      end

      // Second stage: high halves with the carries
      logic [NEXT_WIDTH-HALF-1:0] y_high_next;

      assign y_high_next = y_high + y_high_operand + (NEXT_WIDTH-HALF)'(y_low[HALF]);

      always_ff @(posedge clk) begin
        x[i+1]           <= {x_high + x_high_operand + (X_WIDTH-LOW)'(x_low[LOW]), x_low[LOW-1:0]};
        gen_y[i+1].y     <= {y_high_next, y_low[HALF-1:0]};
        turn[i+1]        <= {COPIES{!y_high_next[NEXT_WIDTH-HALF-1]}};
        angle_low[i+1]   <= held_angle_low;
        angle_carry[i+1] <= held_angle_carry;
        angle_turn[i+1]  <= held_angle_turn;
        angle_high[i+1]  <= held_angle_high;
        tag[i+1]         <= held_tag;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid[i+1] <= 1'b0;
        end else begin
          valid[i+1] <= held_valid;
        end
      end

    end else begin : gen_single
      // The bits of x above the step only take the carry, so both of their
      // values are ready before it
      logic [X_STEP:0]           x_low;
      logic [X_WIDTH-X_STEP-1:0] x_high_plus;

      assign x_low       = {1'b0, x[i][X_STEP-1:0]} + {1'b0, x_step}
                           + (X_STEP+1)'(!turn[i][TURN_X_LOW]);
      assign x_high_plus = x[i][X_WIDTH-1:X_STEP] + 1'b1;

      always_ff @(posedge clk) begin
        x[i+1]           <= {x_low[X_STEP] ? x_high_plus : x[i][X_WIDTH-1:X_STEP],
                             x_low[X_STEP-1:0]};
        angle_low[i+1]   <= low_sum[7:0];
        angle_carry[i+1] <= low_sum[8];
        angle_turn[i+1]  <= turn[i][TURN_Z];
        angle_high[i+1]  <= high_sum;
        tag[i+1]         <= tag[i];
      end

      // y moves by x >> i, except in the last iteration, which leaves y unused
      if (i + 1 < ITERATIONS) begin : gen_y_step
        logic [NEXT_WIDTH-1:0] y_operand;
        logic [NEXT_WIDTH-1:0] y_next;

        assign y_operand = NEXT_WIDTH'(x[i] >> i)
                           ^ {{(NEXT_WIDTH - HALF){turn[i][TURN_Y_HIGH]}}, {HALF{turn[i][TURN_Y_LOW]}}};
        assign y_next    = NEXT_WIDTH'(gen_y[i].y) + y_operand + NEXT_WIDTH'(turn[i][TURN_Y_LOW]);

        always_ff @(posedge clk) begin
          gen_y[i+1].y <= y_next;
          turn[i+1]    <= {COPIES{!y_next[NEXT_WIDTH-1]}};
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid[i+1] <= 1'b0;
        end else begin
          valid[i+1] <= valid[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Last high byte of the angle
  // --------------------------------------------------------------------------
  localparam logic [15:0] LAST_ANGLE = arctangent(ITERATIONS - 1);

  logic [7:0] last_operand;

  assign last_operand = angle_turn[ITERATIONS] ? LAST_ANGLE[15:8] : ~LAST_ANGLE[15:8];

  always_ff @(posedge clk) begin
    phase   <= {angle_high[ITERATIONS] + last_operand + 8'(angle_carry[ITERATIONS]),
                angle_low[ITERATIONS][7:2]};
    weight  <= x[ITERATIONS];
    out_tag <= tag[ITERATIONS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[ITERATIONS];
    end
  end

endmodule
