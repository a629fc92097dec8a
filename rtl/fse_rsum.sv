// ============================================================================
// fse_rsum.sv  Phase unwrapping and weighted regression sums
// ============================================================================

module fse_rsum (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [1:0]         in_stat,
  input  logic [7:0]         in_pair,
  input  logic signed [13:0] in_phase,
  input  logic [11:0]        in_weight,
  output logic               sums_valid,
  output logic [1:0]         sums_stat,
  output logic [20:0]        sum_w,
  output logic [27:0]        sum_wp,
  output logic [35:0]        sum_wpp,
  output logic signed [39:0] sum_wu,
  output logic signed [47:0] sum_wpu
);

  localparam logic signed [19:0] UNWRAP_MAX = 20'sd262143;
  localparam logic signed [19:0] UNWRAP_MIN = -20'sd262144;

  // --------------------------------------------------------------------------
  // Phase difference to the reference
  // --------------------------------------------------------------------------
  logic               in_first;
  logic signed [13:0] raw_base;
  logic signed [13:0] raw_reference;

  logic               diff_valid;
  logic               diff_first;
  logic               diff_last;
  logic [1:0]         diff_stat;
  logic [7:0]         diff_pair;
  logic [11:0]        diff_weight;
  logic signed [13:0] diff_phase;

  assign in_first = (in_pair == 8'd0);
  assign raw_base = in_first ? 14'sd0 : raw_reference;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      raw_reference <= (in_weight != 12'd0) ? in_phase : raw_base;
    end
    diff_first  <= in_first;
    diff_last   <= (in_pair == 8'd255);
    diff_stat   <= in_stat;
    diff_pair   <= in_pair;
    diff_weight <= in_weight;
    diff_phase  <= in_phase - raw_base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Unwrapped phase
  // --------------------------------------------------------------------------
  logic signed [18:0] unwrap_base;
  logic signed [18:0] unwrap_reference;
  logic signed [19:0] unwrap_sum;
  logic signed [18:0] unwrap_clamped;

  logic               phase_valid;
  logic               phase_first;
  logic               phase_last;
  logic [1:0]         phase_stat;
  logic [7:0]         phase_pair;
  logic [11:0]        phase_weight;
  logic signed [18:0] phase_unwrapped;

  assign unwrap_base = diff_first ? 19'sd0 : unwrap_reference;
  assign unwrap_sum  = 20'(unwrap_base) + 20'(diff_phase);

  always_comb begin
    if (unwrap_sum > UNWRAP_MAX) begin
      unwrap_clamped = UNWRAP_MAX[18:0];
    end else if (unwrap_sum < UNWRAP_MIN) begin
      unwrap_clamped = UNWRAP_MIN[18:0];
    end else begin
      unwrap_clamped = unwrap_sum[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      unwrap_reference <= (diff_weight != 12'd0) ? unwrap_clamped : unwrap_base;
    end
    phase_first     <= diff_first;
    phase_last      <= diff_last;
    phase_stat      <= diff_stat;
    phase_pair      <= diff_pair;
    phase_weight    <= diff_weight;
    phase_unwrapped <= unwrap_clamped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= diff_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Products, first rank
  // --------------------------------------------------------------------------
  logic               first_valid;
  logic               first_first;
  logic               first_last;
  logic [1:0]         first_stat;
  logic [7:0]         first_pair;
  logic [11:0]        first_w;
  logic [19:0]        first_wp;
  logic signed [31:0] first_wu;

  always_ff @(posedge clk) begin
    first_first <= phase_first;
    first_last  <= phase_last;
    first_stat  <= phase_stat;
    first_pair  <= phase_pair;
    first_w     <= phase_weight;
    first_wp    <= phase_weight * phase_pair;
    first_wu    <= $signed({1'b0, phase_weight}) * phase_unwrapped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= phase_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Products, second rank
  // --------------------------------------------------------------------------
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [1:0]         term_stat;
  logic [11:0]        term_w;
  logic [19:0]        term_wp;
  logic [27:0]        term_wpp;
  logic signed [31:0] term_wu;
  logic signed [40:0] term_wpu;

  always_ff @(posedge clk) begin
    term_first <= first_first;
    term_last  <= first_last;
    term_stat  <= first_stat;
    term_w     <= first_w;
    term_wp    <= first_wp;
    term_wpp   <= first_wp * first_pair;
    term_wu    <= first_wu;
    term_wpu   <= first_wu * $signed({1'b0, first_pair});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= first_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save accumulation
  // --------------------------------------------------------------------------
  // Each loop holds a sum word and a carry word and closes through one full
  // adder and the clear multiplexer. S0 to S3 are bounded by the 12-bit weight
  // (below 2^20, 2^27, 2^35 and 2^38 in magnitude), so their 48-bit values
  // are kept in 21, 28, 36 and 40 bits. S4 keeps all 48.
  logic [20:0] w_sum;
  logic [20:0] w_carry;
  logic [27:0] wp_sum;
  logic [27:0] wp_carry;
  logic [35:0] wpp_sum;
  logic [35:0] wpp_carry;
  logic [39:0] wu_sum;
  logic [39:0] wu_carry;
  logic [47:0] wpu_sum;
  logic [47:0] wpu_carry;

  logic [20:0] w_term;
  logic [27:0] wp_term;
  logic [35:0] wpp_term;
  logic [39:0] wu_term;
  logic [47:0] wpu_term;

  assign w_term   = 21'(term_w);
  assign wp_term  = 28'(term_wp);
  assign wpp_term = 36'(term_wpp);
  assign wu_term  = 40'(term_wu);
  assign wpu_term = 48'(term_wpu);

  logic [19:0] w_major;
  logic [26:0] wp_major;
  logic [34:0] wpp_major;
  logic [38:0] wu_major;
  logic [46:0] wpu_major;

  assign w_major = (w_sum[19:0] & w_carry[19:0])
                  | (w_sum[19:0] & w_term[19:0])
                  | (w_carry[19:0] & w_term[19:0]);
  assign wp_major = (wp_sum[26:0] & wp_carry[26:0])
                   | (wp_sum[26:0] & wp_term[26:0])
                   | (wp_carry[26:0] & wp_term[26:0]);
  assign wpp_major = (wpp_sum[34:0] & wpp_carry[34:0])
                    | (wpp_sum[34:0] & wpp_term[34:0])
                    | (wpp_carry[34:0] & wpp_term[34:0]);
  assign wu_major = (wu_sum[38:0] & wu_carry[38:0])
                   | (wu_sum[38:0] & wu_term[38:0])
                   | (wu_carry[38:0] & wu_term[38:0]);
  assign wpu_major = (wpu_sum[46:0] & wpu_carry[46:0])
                    | (wpu_sum[46:0] & wpu_term[46:0])
                    | (wpu_carry[46:0] & wpu_term[46:0]);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        w_sum     <= w_term;
        w_carry   <= '0;
        wp_sum    <= wp_term;
        wp_carry  <= '0;
        wpp_sum   <= wpp_term;
        wpp_carry <= '0;
        wu_sum    <= wu_term;
        wu_carry  <= '0;
        wpu_sum   <= wpu_term;
        wpu_carry <= '0;
      end else begin
        w_sum     <= w_sum ^ w_carry ^ w_term;
        w_carry   <= {w_major, 1'b0};
        wp_sum    <= wp_sum ^ wp_carry ^ wp_term;
        wp_carry  <= {wp_major, 1'b0};
        wpp_sum   <= wpp_sum ^ wpp_carry ^ wpp_term;
        wpp_carry <= {wpp_major, 1'b0};
        wu_sum    <= wu_sum ^ wu_carry ^ wu_term;
        wu_carry  <= {wu_major, 1'b0};
        wpu_sum   <= wpu_sum ^ wpu_carry ^ wpu_term;
        wpu_carry <= {wpu_major, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
      sums_stat  <= 2'd0;
    end else begin
      sums_valid <= term_valid && term_last;
      sums_stat  <= term_stat;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-propagate add, taken by the solver in the cycle after the last pair
  // --------------------------------------------------------------------------
  assign sum_w   = w_sum + w_carry;
  assign sum_wp  = wp_sum + wp_carry;
  assign sum_wpp = wpp_sum + wpp_carry;
  assign sum_wu  = wu_sum + wu_carry;
  assign sum_wpu = wpu_sum + wpu_carry;

endmodule
