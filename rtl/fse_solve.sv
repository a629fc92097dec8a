// ============================================================================
// fse_solve.sv  Sequential slope solver, 32*N/D rounded to nearest even
// ============================================================================

module fse_solve (
  input  logic               clk,
  input  logic               rst,
  input  logic               take,
  input  logic [1:0]         take_stat,
  input  logic [20:0]        sum_w,
  input  logic [27:0]        sum_wp,
  input  logic [35:0]        sum_wpp,
  input  logic signed [39:0] sum_wu,
  input  logic signed [47:0] sum_wpu,
  input  logic [20:0]        floor_s0,
  output logic               result_valid,
  output logic [1:0]         result_stat,
  output logic signed [15:0] skew,
  output logic               noslope
);

  localparam int ACC_WIDTH      = 70;
  localparam int DIV_WIDTH      = 56;
  localparam int QUOTIENT_BITS  = 15;
  localparam int PRODUCTS       = 22;
  localparam int FIRST_D        = 12;
  localparam int MULTIPLY_STEPS = PRODUCTS + 2;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    MAGNITUDE,
    RANGE,
    DIVIDE,
    ROUND,
    FINISH
  } state_t;

  state_t     state;
  logic       busy;
  logic [4:0] step;
  logic [1:0] stat;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic [20:0]        s0;
  logic [27:0]        s1;
  logic [35:0]        s2;
  logic signed [39:0] s3;
  logic signed [47:0] s4;
  logic               below_floor;

  always_ff @(posedge clk) begin
    if (take && !busy) begin
      s0          <= sum_w;
      s1          <= sum_wp;
      s2          <= sum_wpp;
      s3          <= sum_wu;
      s4          <= sum_wpu;
      below_floor <= (sum_w < floor_s0);
    end
  end

  // --------------------------------------------------------------------------
  // Digit product schedule
  // --------------------------------------------------------------------------
  // N = S0*S4 - S1*S3 takes products 0 to 11 and D = S0*S2 - S1*S1 takes 12 to
  // 21. Each product is a 16-bit digit of S0 or S1 times a 17-bit signed digit
  // of the other sum, negated ahead of the multiplier when it is subtracted.
  localparam logic [1:0] A_S0_LOW  = 2'd0;
  localparam logic [1:0] A_S0_HIGH = 2'd1;
  localparam logic [1:0] A_S1_LOW  = 2'd2;
  localparam logic [1:0] A_S1_HIGH = 2'd3;

  localparam logic [3:0] B_S4_0    = 4'd0;
  localparam logic [3:0] B_S4_1    = 4'd1;
  localparam logic [3:0] B_S4_2    = 4'd2;
  localparam logic [3:0] B_S3_0    = 4'd3;
  localparam logic [3:0] B_S3_1    = 4'd4;
  localparam logic [3:0] B_S3_2    = 4'd5;
  localparam logic [3:0] B_S2_0    = 4'd6;
  localparam logic [3:0] B_S2_1    = 4'd7;
  localparam logic [3:0] B_S2_2    = 4'd8;
  localparam logic [3:0] B_S1_0    = 4'd9;
  localparam logic [3:0] B_S1_1    = 4'd10;

  localparam logic       ADD       = 1'b0;
  localparam logic       SUBTRACT  = 1'b1;

  function automatic logic [8:0] schedule(input logic [4:0] index);
    case (index)
      5'd0:    schedule = {A_S0_LOW,  B_S4_0, 2'd0, ADD};
      5'd1:    schedule = {A_S0_LOW,  B_S4_1, 2'd1, ADD};
      5'd2:    schedule = {A_S0_LOW,  B_S4_2, 2'd2, ADD};
      5'd3:    schedule = {A_S0_HIGH, B_S4_0, 2'd1, ADD};
      5'd4:    schedule = {A_S0_HIGH, B_S4_1, 2'd2, ADD};
      5'd5:    schedule = {A_S0_HIGH, B_S4_2, 2'd3, ADD};
      5'd6:    schedule = {A_S1_LOW,  B_S3_0, 2'd0, SUBTRACT};
      5'd7:    schedule = {A_S1_LOW,  B_S3_1, 2'd1, SUBTRACT};
      5'd8:    schedule = {A_S1_LOW,  B_S3_2, 2'd2, SUBTRACT};
      5'd9:    schedule = {A_S1_HIGH, B_S3_0, 2'd1, SUBTRACT};
      5'd10:   schedule = {A_S1_HIGH, B_S3_1, 2'd2, SUBTRACT};
      5'd11:   schedule = {A_S1_HIGH, B_S3_2, 2'd3, SUBTRACT};
      5'd12:   schedule = {A_S0_LOW,  B_S2_0, 2'd0, ADD};
      5'd13:   schedule = {A_S0_LOW,  B_S2_1, 2'd1, ADD};
      5'd14:   schedule = {A_S0_LOW,  B_S2_2, 2'd2, ADD};
      5'd15:   schedule = {A_S0_HIGH, B_S2_0, 2'd1, ADD};
      5'd16:   schedule = {A_S0_HIGH, B_S2_1, 2'd2, ADD};
      5'd17:   schedule = {A_S0_HIGH, B_S2_2, 2'd3, ADD};
      5'd18:   schedule = {A_S1_LOW,  B_S1_0, 2'd0, SUBTRACT};
      5'd19:   schedule = {A_S1_LOW,  B_S1_1, 2'd1, SUBTRACT};
      5'd20:   schedule = {A_S1_HIGH, B_S1_0, 2'd1, SUBTRACT};
      default: schedule = {A_S1_HIGH, B_S1_1, 2'd2, SUBTRACT};
    endcase
  endfunction

  logic [1:0]         a_select;
  logic [3:0]         b_select;
  logic [1:0]         digit_shift;
  logic               digit_subtract;
  logic [15:0]        digit_a;
  logic signed [16:0] digit_b;

  assign {a_select, b_select, digit_shift, digit_subtract} = schedule(step);

  always_comb begin
    case (a_select)
      A_S0_LOW:  digit_a = s0[15:0];
      A_S0_HIGH: digit_a = 16'(s0[20:16]);
      A_S1_LOW:  digit_a = s1[15:0];
      default:   digit_a = 16'(s1[27:16]);
    endcase
  end

  always_comb begin
    case (b_select)
      B_S4_0:  digit_b = {1'b0, s4[15:0]};
      B_S4_1:  digit_b = {1'b0, s4[31:16]};
      B_S4_2:  digit_b = {s4[47], s4[47:32]};
      B_S3_0:  digit_b = {1'b0, s3[15:0]};
      B_S3_1:  digit_b = {1'b0, s3[31:16]};
      B_S3_2:  digit_b = {{9{s3[39]}}, s3[39:32]};
      B_S2_0:  digit_b = {1'b0, s2[15:0]};
      B_S2_1:  digit_b = {1'b0, s2[31:16]};
      B_S2_2:  digit_b = 17'(s2[35:32]);
      B_S1_0:  digit_b = {1'b0, s1[15:0]};
      default: digit_b = 17'(s1[27:16]);
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate pipeline
  // --------------------------------------------------------------------------
  logic               issue_valid;
  logic               issue_first;
  logic               issue_capture;
  logic [1:0]         issue_shift;
  logic [15:0]        issue_a;
  logic signed [17:0] issue_b;

  logic               product_valid;
  logic               product_first;
  logic               product_capture;
  logic [1:0]         product_shift;
  logic signed [34:0] product;

  logic signed [ACC_WIDTH-1:0] product_wide;
  logic signed [ACC_WIDTH-1:0] term;
  logic signed [ACC_WIDTH-1:0] accumulator;
  logic signed [ACC_WIDTH-1:0] numerator;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid   <= 1'b0;
      issue_first   <= 1'b0;
      issue_capture <= 1'b0;
    end else begin
      issue_valid   <= (state == MULTIPLY) && (step < 5'(PRODUCTS));
      issue_first   <= (step == 5'd0) || (step == 5'(FIRST_D));
      issue_capture <= (step == 5'(FIRST_D));
    end
  end

  always_ff @(posedge clk) begin
    issue_shift <= digit_shift;
    issue_a     <= digit_a;
    issue_b     <= digit_subtract ? -18'(digit_b) : 18'(digit_b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid   <= 1'b0;
      product_first   <= 1'b0;
      product_capture <= 1'b0;
    end else begin
      product_valid   <= issue_valid;
      product_first   <= issue_first;
      product_capture <= issue_capture;
    end
  end

  always_ff @(posedge clk) begin
    product_shift <= issue_shift;
    product       <= $signed({1'b0, issue_a}) * issue_b;
  end

  assign product_wide = ACC_WIDTH'(product);

  always_comb begin
    case (product_shift)
      2'd0:    term = product_wide;
      2'd1:    term = product_wide <<< 16;
      2'd2:    term = product_wide <<< 32;
      default: term = product_wide <<< 48;
    endcase
  end

  // The numerator is complete when the first denominator product arrives
  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= product_first ? term : accumulator + term;
    end
    if (product_valid && product_capture) begin
      numerator <= accumulator;
    end
  end

  // --------------------------------------------------------------------------
  // Division
  // --------------------------------------------------------------------------
  // The quotient is 32|N|/D, 15 bits after the range check, so the dividend
  // below the partial remainder is |N| bits 9:0 followed by five zeros.
  logic                     negative;
  logic [68:0]              magnitude;
  logic [DIV_WIDTH-1:0]     denominator;
  logic                     denominator_zero;
  logic                     overflow;
  logic [DIV_WIDTH-1:0]     remainder;
  logic [QUOTIENT_BITS-1:0] dividend_low;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [3:0]               bit_count;
  logic                     round_up;

  logic [DIV_WIDTH:0]       partial;
  logic [DIV_WIDTH+1:0]     trial;
  logic [DIV_WIDTH:0]       twice_remainder;
  logic [15:0]              rounded;

  assign partial         = {remainder, dividend_low[QUOTIENT_BITS-1]};
  assign trial           = {1'b0, partial} - {2'b00, denominator};
  assign twice_remainder = {remainder, 1'b0};
  assign rounded         = ({1'b0, quotient} ^ {16{negative}}) + 16'(round_up ^ negative);

  always_ff @(posedge clk) begin
    case (state)
      MAGNITUDE: begin
        negative         <= numerator[ACC_WIDTH-1];
        magnitude        <= numerator[ACC_WIDTH-1] ? 69'(-numerator) : 69'(numerator);
        denominator      <= accumulator[DIV_WIDTH-1:0];
        denominator_zero <= (accumulator[DIV_WIDTH-1:0] == '0);
      end
      RANGE: begin
        overflow     <= (magnitude[68:10] >= 59'(denominator));
        remainder    <= magnitude[DIV_WIDTH+9:10];
        dividend_low <= {magnitude[9:0], 5'b00000};
        quotient     <= '0;
      end
      DIVIDE: begin
        if (!trial[DIV_WIDTH+1]) begin
          remainder <= trial[DIV_WIDTH-1:0];
        end else begin
          remainder <= partial[DIV_WIDTH-1:0];
        end
        quotient     <= {quotient[QUOTIENT_BITS-2:0], !trial[DIV_WIDTH+1]};
        dividend_low <= {dividend_low[QUOTIENT_BITS-2:0], 1'b0};
      end
      ROUND: begin
        round_up <= (twice_remainder > {1'b0, denominator})
                    || ((twice_remainder == {1'b0, denominator}) && quotient[0]);
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      step      <= '0;
      bit_count <= '0;
      stat      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= MULTIPLY;
            step  <= '0;
            stat  <= take_stat;
          end
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'(MULTIPLY_STEPS - 1)) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state <= RANGE;
        end
        RANGE: begin
          state     <= DIVIDE;
          bit_count <= '0;
        end
        DIVIDE: begin
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'(QUOTIENT_BITS - 1)) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_stat  <= '0;
      skew         <= '0;
      noslope      <= 1'b0;
    end else begin
      result_valid <= (state == FINISH);
      if (state == FINISH) begin
        result_stat <= stat;
        noslope     <= below_floor || denominator_zero;
        if (below_floor || denominator_zero) begin
          skew <= 16'sd0;
        end else if (overflow) begin
          skew <= negative ? -16'sd32768 : 16'sd32767;
        end else if (!negative && rounded[15]) begin
          skew <= 16'sd32767;
        end else begin
          skew <= rounded;
        end
      end
    end
  end

endmodule
