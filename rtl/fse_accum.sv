// ============================================================================
// fse_accum.sv  Read-modify-write accumulators of one lane
// ============================================================================

module fse_accum (
  input  logic         clk,
  input  logic         lane_clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [6:0]   in_addr,
  input  logic         in_first,
  input  logic         in_final,
  input  logic [137:0] stat,

  input  logic [2:0]   fit_rd_en,
  input  logic [6:0]   fit_rd_addr,
  output logic [191:0] rd_data,
  output logic [95:0]  mag_or
);

  // ---------------------------------------------------------------------------
  // Control pipeline, aligned with the product stages
  // ---------------------------------------------------------------------------

  logic       m1_valid;
  logic       m1_read;
  logic [6:0] m1_addr;
  logic       m1_first;
  logic       m1_final;
  logic       m2_valid;
  logic [6:0] m2_addr;
  logic       m2_first;
  logic       m2_final;
  logic       m3_valid;
  logic [6:0] m3_addr;
  logic       m3_first;
  logic       m3_final;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_read  <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= in_valid;
      m1_read  <= in_valid & ~in_first;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    m1_addr  <= in_addr;
    m1_first <= in_first;
    m1_final <= in_final;
    m2_addr  <= m1_addr;
    m2_first <= m1_first;
    m2_final <= m1_final;
    m3_addr  <= m2_addr;
    m3_first <= m2_first;
    m3_final <= m2_final;
  end

  // ---------------------------------------------------------------------------
  // Read port, shared with the fit readout
  // ---------------------------------------------------------------------------

  logic [6:0] rd_addr;

  assign rd_addr = m1_read ? m1_addr : fit_rd_addr;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic        write_valid;
  logic [6:0]  write_addr;
  logic        write_first;
  logic        write_final;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= m3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_addr  <= m3_addr;
    write_first <= m3_first;
    write_final <= m3_final;
  end

  // ---------------------------------------------------------------------------
  // One macro per statistic
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_stat

    logic        [63:0] sram_rd_data;
    logic        [63:0] old_word;
    logic        [63:0] write_data;
    logic signed [22:0] stat_re;
    logic signed [22:0] stat_im;
    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;

    fse_sram u_sram (
      .clk     (clk),
      .rd_en   (m1_read | fit_rd_en[s]),
      .rd_addr (rd_addr),
      .rd_data (sram_rd_data),
      .wr_en   (write_valid),
      .wr_addr (write_addr),
      .wr_data (write_data)
    );

    // read data register beside the macro
    always_ff @(posedge lane_clk) begin
      old_word <= sram_rd_data;
    end

    assign rd_data[64*s+63:64*s] = old_word;

    // add
    assign stat_re = stat[46*s+45:46*s+23];
    assign stat_im = stat[46*s+22:46*s];

    always_comb begin
      if (m3_first) begin
        sum_re = 32'(stat_re);
        sum_im = 32'(stat_im);
      end else begin
        sum_re = old_word[63:32] + 32'(stat_re);
        sum_im = old_word[31:0] + 32'(stat_im);
      end
    end

    always_ff @(posedge lane_clk) begin
      write_data <= {sum_re, sum_im};
    end

    // block exponent, one's complement magnitude of the final writes
    logic [31:0] magnitude_or;

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        magnitude_or <= '0;
      end else if (write_valid && write_first) begin
        magnitude_or <= '0;
      end else if (write_valid && write_final) begin
        magnitude_or <= magnitude_or
                        | (write_data[63:32] ^ {32{write_data[63]}})
                        | (write_data[31:0] ^ {32{write_data[31]}});
      end
    end

    assign mag_or[32*s+31:32*s] = magnitude_or;

  end

endmodule
