// ============================================================================
// fse_fit.sv  Fit engine: readout, phase, regression and solve
// ============================================================================

module fse_fit #(
  parameter int LANES        = 2,
  parameter int READ_LATENCY = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [3*32-1:0]       mag_or,
  input  logic [20:0]           floor_s0,
  input  logic [2:0]            gain_iq,
  input  logic [2:0]            gain_xy,
  input  logic                  loop_en,
  output logic [LANES*3-1:0]    rd_en,
  output logic [LANES*7-1:0]    rd_addr,
  input  logic [LANES*3*64-1:0] rd_data,
  output logic                  busy,
  output logic                  done,
  output logic [2:0]            noslope,
  output logic [14:0]           exps,
  output logic [15:0]           skew_xiq,
  output logic [15:0]           skew_yiq,
  output logic [15:0]           skew_xy,
  output logic [11:0]           dly_xi,
  output logic [11:0]           dly_xq,
  output logic [11:0]           dly_yi,
  output logic [11:0]           dly_yq,
  output logic                  dly_valid
);

  localparam int WORDS = 3 * LANES;
  localparam int GUARD = (LANES == 3) ? 9 : 10;

  // Three lanes add two words for groups 0 and 2, so one more guard bit
  function automatic logic [4:0] block_exponent(input logic [31:0] magnitude);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
    if (length > 6'(GUARD)) begin
      block_exponent = 5'(length - 6'(GUARD));
    end else begin
      block_exponent = 5'd0;
    end
  endfunction

  logic start_accepted;

  assign start_accepted = start && !busy;

  // --------------------------------------------------------------------------
  // Busy and block exponents
  // --------------------------------------------------------------------------
  // Busy stays high through the cycle of the strobe, so a clock gate enabled
  // by start or busy also clocks the strobe back to 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      exps <= '0;
    end else begin
      if (start_accepted) begin
        busy <= 1'b1;
        exps <= {block_exponent(mag_or[95:64]),
                 block_exponent(mag_or[63:32]),
                 block_exponent(mag_or[31:0])};
      end else if (dly_valid) begin
        busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readout sequence
  // --------------------------------------------------------------------------
  logic       read_on;
  logic [1:0] read_stat;
  logic [7:0] read_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_on   <= 1'b0;
      read_stat <= '0;
      read_pair <= '0;
    end else if (start_accepted) begin
      read_on   <= 1'b1;
      read_stat <= '0;
      read_pair <= '0;
    end else if (read_on) begin
      read_pair <= read_pair + 8'd1;
      if (read_pair == 8'd255) begin
        read_stat <= read_stat + 2'd1;
        if (read_stat == 2'd2) begin
          read_on <= 1'b0;
        end
      end
    end
  end

  // Pair p sits in lane p[0] at address {p[1], p[7:2]}. Lane 2 holds the even
  // pairs again at {~p[1], p[7:2]}, and with one lane the odd pairs are not read.
  logic [2:0]         stat_select;
  logic [WORDS-1:0]   read_enable;
  logic [LANES*7-1:0] read_address;

  assign stat_select = read_on ? (3'b001 << read_stat) : 3'b000;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 2) begin
        read_address[7*lane +: 7] = {~read_pair[1], read_pair[7:2]};
        read_enable[3*lane +: 3]  = read_pair[0] ? 3'b000 : stat_select;
      end else begin
        read_address[7*lane +: 7] = {read_pair[1], read_pair[7:2]};
        read_enable[3*lane +: 3]  = (read_pair[0] == lane[0]) ? stat_select : 3'b000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en   <= '0;
      rd_addr <= '0;
    end else begin
      rd_en <= read_enable;
      if (read_on) begin
        rd_addr <= read_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tags, aligned with the lanes' registered read data
  // --------------------------------------------------------------------------
  logic             tag_valid  [READ_LATENCY+1];
  logic [1:0]       tag_stat   [READ_LATENCY+1];
  logic [7:0]       tag_pair   [READ_LATENCY+1];
  logic [WORDS-1:0] tag_enable [READ_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[0]  <= 1'b0;
      tag_enable[0] <= '0;
    end else begin
      tag_valid[0]  <= read_on;
      tag_enable[0] <= read_enable;
    end
    tag_stat[0] <= read_stat;
    tag_pair[0] <= read_pair;
  end

  for (genvar i = 0; i < READ_LATENCY; i++) begin : gen_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[i+1]  <= 1'b0;
        tag_enable[i+1] <= '0;
      end else begin
        tag_valid[i+1]  <= tag_valid[i];
        tag_enable[i+1] <= tag_enable[i];
      end
      tag_stat[i+1] <= tag_stat[i];
      tag_pair[i+1] <= tag_pair[i];
    end
  end

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------
  // Word A comes from lane 0 or 1 and word B from lane 2. A word whose read
  // was not enabled is taken as zero.
  logic [63:0] data_a;
  logic [63:0] data_b;

  always_comb begin
    data_a = '0;
    data_b = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (word < 6) begin
        data_a = data_a | (rd_data[64*word +: 64] & {64{tag_enable[READ_LATENCY][word]}});
      end else begin
        data_b = data_b | (rd_data[64*word +: 64] & {64{tag_enable[READ_LATENCY][word]}});
      end
    end
  end

  logic        capture_valid;
  logic [1:0]  capture_stat;
  logic [7:0]  capture_pair;
  logic [63:0] capture_a;
  logic [63:0] capture_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= tag_valid[READ_LATENCY];
    end
    capture_stat <= tag_stat[READ_LATENCY];
    capture_pair <= tag_pair[READ_LATENCY];
    capture_a    <= data_a;
    capture_b    <= data_b;
  end

  // --------------------------------------------------------------------------
  // Pair sum
  // --------------------------------------------------------------------------
  logic               total_valid;
  logic [1:0]         total_stat;
  logic [7:0]         total_pair;
  logic signed [32:0] total_re;
  logic signed [32:0] total_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= capture_valid;
    end
    total_stat <= capture_stat;
    total_pair <= capture_pair;
    total_re   <= 33'($signed(capture_a[63:32])) + 33'($signed(capture_b[63:32]));
    total_im   <= 33'($signed(capture_a[31:0])) + 33'($signed(capture_b[31:0]));
  end

  // --------------------------------------------------------------------------
  // Block-exponent scaling
  // --------------------------------------------------------------------------
  logic [4:0]         scale;
  logic signed [10:0] shifted_re;
  logic signed [10:0] shifted_im;

  logic               scaled_valid;
  logic [1:0]         scaled_stat;
  logic [7:0]         scaled_pair;
  logic signed [10:0] scaled_re;
  logic signed [10:0] scaled_im;

  always_comb begin
    case (total_stat)
      2'd0:    scale = exps[4:0];
      2'd1:    scale = exps[9:5];
      default: scale = exps[14:10];
    endcase
  end

  assign shifted_re = 11'(total_re >>> scale);
  assign shifted_im = 11'(total_im >>> scale);

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= total_valid;
    end
    scaled_stat <= total_stat;
    scaled_pair <= total_pair;
    scaled_re   <= shifted_re;
    scaled_im   <= shifted_im;
  end

  // --------------------------------------------------------------------------
  // Phase and weight
  // --------------------------------------------------------------------------
  logic               polar_valid;
  logic [9:0]         polar_tag;
  logic signed [13:0] polar_phase;
  logic [11:0]        polar_weight;

  fse_cordic #(
    .TAG_WIDTH (10)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (scaled_valid),
    .in_re     (scaled_re),
    .in_im     (scaled_im),
    .in_tag    ({scaled_stat, scaled_pair}),
    .out_valid (polar_valid),
    .phase     (polar_phase),
    .weight    (polar_weight),
    .out_tag   (polar_tag)
  );

  // --------------------------------------------------------------------------
  // Regression sums
  // --------------------------------------------------------------------------
  logic               sums_valid;
  logic [1:0]         sums_stat;
  logic [20:0]        sum_w;
  logic [27:0]        sum_wp;
  logic [35:0]        sum_wpp;
  logic signed [39:0] sum_wu;
  logic signed [47:0] sum_wpu;

  fse_rsum u_rsum (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (polar_valid),
    .in_stat    (polar_tag[9:8]),
    .in_pair    (polar_tag[7:0]),
    .in_phase   (polar_phase),
    .in_weight  (polar_weight),
    .sums_valid (sums_valid),
    .sums_stat  (sums_stat),
    .sum_w      (sum_w),
    .sum_wp     (sum_wp),
    .sum_wpp    (sum_wpp),
    .sum_wu     (sum_wu),
    .sum_wpu    (sum_wpu)
  );

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------
  logic               solve_valid;
  logic [1:0]         solve_stat;
  logic signed [15:0] solve_skew;
  logic               solve_noslope;

  fse_solve u_solve (
    .clk          (clk),
    .rst          (rst),
    .take         (sums_valid),
    .take_stat    (sums_stat),
    .sum_w        (sum_w),
    .sum_wp       (sum_wp),
    .sum_wpp      (sum_wpp),
    .sum_wu       (sum_wu),
    .sum_wpu      (sum_wpu),
    .floor_s0     (floor_s0),
    .result_valid (solve_valid),
    .result_stat  (solve_stat),
    .skew         (solve_skew),
    .noslope      (solve_noslope)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic loop_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      noslope     <= '0;
      skew_xiq    <= '0;
      skew_yiq    <= '0;
      skew_xy     <= '0;
      loop_update <= 1'b0;
    end else begin
      loop_update <= solve_valid && (solve_stat == 2'd2);
      if (solve_valid) begin
        case (solve_stat)
          2'd0: begin
            skew_xiq   <= solve_skew;
            noslope[0] <= solve_noslope;
          end
          2'd1: begin
            skew_yiq   <= solve_skew;
            noslope[1] <= solve_noslope;
          end
          default: begin
            skew_xy    <= solve_skew;
            noslope[2] <= solve_noslope;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------
  fse_loop u_loop (
    .clk       (clk),
    .rst       (rst),
    .update    (loop_update),
    .skew_xiq  (skew_xiq),
    .skew_yiq  (skew_yiq),
    .skew_xy   (skew_xy),
    .gain_iq   (gain_iq),
    .gain_xy   (gain_xy),
    .loop_en   (loop_en),
    .dly_xi    (dly_xi),
    .dly_xq    (dly_xq),
    .dly_yi    (dly_yi),
    .dly_yq    (dly_yq),
    .dly_valid (dly_valid)
  );

  assign done = dly_valid;

endmodule
