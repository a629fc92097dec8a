// ============================================================================
// fse_cmul.sv  Pipelined exact product a * conj(b), carry-save
// ============================================================================

module fse_cmul #(
  parameter int WIDTH = 11
) (
  input  logic               clk,
  input  logic [4*WIDTH-1:0] re_operands,
  input  logic [4*WIDTH-1:0] im_operands,
  output logic [31:0]        re_sum,
  output logic [31:0]        re_carry,
  output logic [31:0]        im_sum,
  output logic [31:0]        im_carry
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 1;

  // ===========================================================================
  // Tree shape, fixed at elaboration
  // ===========================================================================

  // rows left after a number of carry-save levels, each taking three to two
  function automatic int rows_after(int levels);
    int rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each row holds its sign bit inverted in place of the sign extension.
  // This constant makes up for all of them.
  function automatic logic [31:0] sign_constant();
    logic [31:0] constant = '0;
    for (int j = 0; j < DIGITS; j++) begin
      constant = constant - (32'd2 << (WIDTH + 2 * j));
    end
    return constant;
  endfunction

  // Bits that are the same for every input, after a number of levels. Every
  // bit is followed through the tree as known, with its value, or not known.
  // Known bits are wired as constants and not stored.
  function automatic logic [32*ROWS-1:0] tree_constants(int levels, bit values);
    logic [32*ROWS-1:0] known;
    logic [32*ROWS-1:0] value;
    logic [32*ROWS-1:0] next_known;
    logic [32*ROWS-1:0] next_value;
    logic [31:0]        ones [3];
    logic [31:0]        zeros [3];
    logic [31:0]        carry_ones;
    logic [31:0]        carry_zeros;
    int                 rows;
    int                 groups;

    known = '1;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int k = 2 * j; k <= WIDTH + 2 * j; k++) begin
        known[32*j+k]          = 1'b0;
        known[32*(DIGITS+j)+k] = 1'b0;
      end
      if (j > 0) begin
        known[32*j+2*j-2]          = 1'b0;
        known[32*(DIGITS+j)+2*j-2] = 1'b0;
      end
    end
    known[32*(ROWS-1)+:32] = ~(32'd3 << (2 * DIGITS - 2));
    value[32*(ROWS-1)+:32] = sign_constant();

    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      groups     = rows / 3;
      next_known = '1;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < 3; i++) begin
          ones[i]  = known[32*(3*g+i)+:32] & value[32*(3*g+i)+:32];
          zeros[i] = known[32*(3*g+i)+:32] & ~value[32*(3*g+i)+:32];
        end
        carry_ones  = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
        carry_zeros = (zeros[0] & zeros[1]) | (zeros[0] & zeros[2]) | (zeros[1] & zeros[2]);
        next_known[32*(2*g)+:32]   = known[32*(3*g)+:32] & known[32*(3*g+1)+:32]
                                   & known[32*(3*g+2)+:32];
        next_value[32*(2*g)+:32]   = next_known[32*(2*g)+:32]
                                   & (value[32*(3*g)+:32] ^ value[32*(3*g+1)+:32]
                                      ^ value[32*(3*g+2)+:32]);
        next_known[32*(2*g+1)+:32] = ((carry_ones | carry_zeros) << 1) | 32'd1;
        next_value[32*(2*g+1)+:32] = carry_ones << 1;
      end
      for (int r = 3 * groups; r < rows; r++) begin
        next_known[32*(r-groups)+:32] = known[32*r+:32];
        next_value[32*(r-groups)+:32] = value[32*r+:32];
      end
      known = next_known;
      value = next_value;
      rows  = rows - groups;
    end
    return values ? value : known;
  endfunction

  // Multiple of a for one radix-4 Booth digit. A negative digit takes the
  // one's complement, and the missing 1 is added in another row.
  function automatic logic [31:0] booth_row(
    input logic signed [WIDTH-1:0] a,
    input logic                    one,
    input logic                    two,
    input logic                    neg,
    input int                      digit
  );
    logic signed [WIDTH:0] multiple;
    multiple = ({(WIDTH + 1){one}} & (WIDTH + 1)'(a))
             | ({(WIDTH + 1){two}} & {a, 1'b0});
    multiple = multiple ^ {(WIDTH + 1){neg}};
    return 32'({~multiple[WIDTH], multiple[WIDTH-1:0]}) << (2 * digit);
  endfunction

  // Stage 1 takes the first level, stage 2 the others.
  localparam int                 FIRST       = rows_after(1);
  localparam logic [32*ROWS-1:0] FIRST_KNOWN = tree_constants(1, 1'b0);
  localparam logic [32*ROWS-1:0] FIRST_VALUE = tree_constants(1, 1'b1);
  localparam logic [32*ROWS-1:0] LAST_KNOWN  = tree_constants(LEVELS, 1'b0);
  localparam logic [32*ROWS-1:0] LAST_VALUE  = tree_constants(LEVELS, 1'b1);

  // ===========================================================================
  // Parts
  // ===========================================================================

  // Real part a_re * b_re + a_im * b_im, imaginary part
  // a_im * b_re + a_re * (-b_im). Each part is the sum of two products
  // x * y + u * v and takes its operands {a_re, a_im, b_re, b_im} from
  // registers of its own, so that no operand bit drives both parts.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [WIDTH-1:0] a_re;
    logic signed [WIDTH-1:0] a_im;
    logic signed [WIDTH-1:0] b_re;
    logic signed [WIDTH-1:0] b_im;
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] u;
    logic signed [WIDTH-1:0] y;
    logic signed [WIDTH-1:0] v;

    assign {a_re, a_im, b_re, b_im} = (part == 0) ? re_operands : im_operands;
    assign x = (part == 0) ? a_re : a_im;
    assign u = (part == 0) ? a_im : a_re;
    assign y = b_re;
    assign v = b_im;

    // -------------------------------------------------------------------------
    // Booth digits of y and v
    // -------------------------------------------------------------------------

    // Digit j is -2 b[2j+1] + b[2j] + b[2j-1]. Negating v flips the sign of
    // each digit. A zero digit is never negative, so that the sign bit of a
    // triple drives only the decoder and not every bit of a row.
    logic [2*DIGITS:0] y_bits;
    logic [2*DIGITS:0] v_bits;
    logic [DIGITS-1:0] y_one;
    logic [DIGITS-1:0] y_two;
    logic [DIGITS-1:0] y_neg;
    logic [DIGITS-1:0] v_one;
    logic [DIGITS-1:0] v_two;
    logic [DIGITS-1:0] v_neg;

    assign y_bits = {(2 * DIGITS)'(y), 1'b0};
    assign v_bits = {(2 * DIGITS)'(v), 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0] y_triple;
      logic [2:0] v_triple;

      assign y_triple = y_bits[2*j+2:2*j];
      assign v_triple = v_bits[2*j+2:2*j];

      assign y_one[j] = y_triple[1] ^ y_triple[0];
      assign y_two[j] = (y_triple == 3'b011) | (y_triple == 3'b100);
      assign y_neg[j] = y_triple[2] & ~(y_triple[1] & y_triple[0]);
      assign v_one[j] = v_triple[1] ^ v_triple[0];
      assign v_two[j] = (v_triple == 3'b011) | (v_triple == 3'b100);
      assign v_neg[j] = (part == 0) ? v_triple[2] & ~(v_triple[1] & v_triple[0])
                                    : ~v_triple[2] & (v_triple[1] | v_triple[0]);
    end

    // -------------------------------------------------------------------------
    // Partial product rows
    // -------------------------------------------------------------------------

    // The 1 of a negative digit goes into the free low columns of the next
    // row. The last digits of both products add theirs in a row of their
    // own, together with the sign constant.
    logic [31:0] rows [ROWS];

    for (genvar j = 0; j < DIGITS; j++) begin : g_row
      if (j == 0) begin : g_first
        assign rows[j]          = booth_row(x, y_one[j], y_two[j], y_neg[j], j);
        assign rows[DIGITS + j] = booth_row(u, v_one[j], v_two[j], v_neg[j], j);
      end else begin : g_next
        assign rows[j]          = booth_row(x, y_one[j], y_two[j], y_neg[j], j)
                                | (32'(y_neg[j-1]) << (2 * j - 2));
        assign rows[DIGITS + j] = booth_row(u, v_one[j], v_two[j], v_neg[j], j)
                                | (32'(v_neg[j-1]) << (2 * j - 2));
      end
    end

    assign rows[ROWS-1] = ((32'(y_neg[DIGITS-1]) + 32'(v_neg[DIGITS-1])) << (2 * DIGITS - 2))
                        + sign_constant();

    // -------------------------------------------------------------------------
    // Stage 1, first carry-save level
    // -------------------------------------------------------------------------

    logic [31:0] first_rows [FIRST];
    logic [31:0] first [FIRST];

    for (genvar g = 0; g < ROWS / 3; g++) begin : g_csa
      logic [31:0] in_x;
      logic [31:0] in_y;
      logic [31:0] in_z;

      assign in_x = rows[3*g];
      assign in_y = rows[3*g+1];
      assign in_z = rows[3*g+2];

      assign first_rows[2*g]   = in_x ^ in_y ^ in_z;
      assign first_rows[2*g+1] = ((in_x & in_y) | (in_x & in_z) | (in_y & in_z)) << 1;
    end

    for (genvar r = 3 * (ROWS / 3); r < ROWS; r++) begin : g_pass
      assign first_rows[r-ROWS/3] = rows[r];
    end

    for (genvar r = 0; r < FIRST; r++) begin : g_first_row
      for (genvar k = 0; k < 32; k++) begin : g_bit
        if (FIRST_KNOWN[32*r+k]) begin : g_constant
          assign first[r][k] = FIRST_VALUE[32*r+k];
        end else begin : g_stored
          logic stored;
          always_ff @(posedge clk) begin
            stored <= first_rows[r][k];
          end
          assign first[r][k] = stored;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Stage 2, other levels down to two rows
    // -------------------------------------------------------------------------

    // The part leaves as a sum row and a carry row whose total modulo 2^32 is
    // the exact product, and the accumulator adds both to its word.

    for (genvar level = 2; level <= LEVELS; level++) begin : g_level
      localparam int IN     = rows_after(level - 1);
      localparam int GROUPS = IN / 3;

      logic [31:0] level_in  [IN];
      logic [31:0] level_out [rows_after(level)];

      if (level == 2) begin : g_from_first
        assign level_in = first;
      end else begin : g_from_level
        assign level_in = g_level[level-1].level_out;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_csa
        logic [31:0] in_x;
        logic [31:0] in_y;
        logic [31:0] in_z;

        assign in_x = level_in[3*g];
        assign in_y = level_in[3*g+1];
        assign in_z = level_in[3*g+2];

        assign level_out[2*g]   = in_x ^ in_y ^ in_z;
        assign level_out[2*g+1] = ((in_x & in_y) | (in_x & in_z) | (in_y & in_z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign level_out[r-GROUPS] = level_in[r];
      end
    end

    logic [1:0][31:0] last;

    for (genvar r = 0; r < 2; r++) begin : g_last_row
      for (genvar k = 0; k < 32; k++) begin : g_bit
        if (LAST_KNOWN[32*r+k]) begin : g_constant
          assign last[r][k] = LAST_VALUE[32*r+k];
        end else begin : g_stored
          logic stored;
          always_ff @(posedge clk) begin
            stored <= g_level[LEVELS].level_out[r][k];
          end
          assign last[r][k] = stored;
        end
      end
    end
  end

  assign re_sum   = g_part[0].last[0];
  assign re_carry = g_part[0].last[1];
  assign im_sum   = g_part[1].last[0];
  assign im_carry = g_part[1].last[1];

endmodule
