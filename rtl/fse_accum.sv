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
  input  logic [383:0] stat,

  input  logic [2:0]   fit_rd_en,
  input  logic [6:0]   fit_rd_addr,
  output logic [191:0] rd_data,
  output logic [95:0]  mag_or
);

  // ---------------------------------------------------------------------------
  // Control pipeline, aligned with the separation and product stages
  // ---------------------------------------------------------------------------

  // m1 receives the beat from the slot select, m2 reads, m3 loads the read
  // register, m4 meets the statistic, m5 holds the partial sums.
  logic       m1_valid;
  logic [6:0] m1_addr;
  logic       m1_first;
  logic       m1_final;
  logic       m2_valid;
  logic       m2_read;
  logic [6:0] m2_addr;
  logic       m2_first;
  logic       m2_final;
  logic       m3_valid;
  logic       m3_clear;
  logic [6:0] m3_addr;
  logic       m3_first;
  logic       m3_final;
  logic       m4_valid;
  logic [6:0] m4_addr;
  logic       m4_first;
  logic       m4_final;
  logic       m5_valid;
  logic [6:0] m5_addr;
  logic       m5_first;
  logic       m5_final;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m2_read  <= 1'b0;
      m3_valid <= 1'b0;
      m3_clear <= 1'b0;
      m4_valid <= 1'b0;
      m5_valid <= 1'b0;
    end else begin
      m1_valid <= in_valid;
      m2_valid <= m1_valid;
      m2_read  <= m1_valid & ~m1_first;
      m3_valid <= m2_valid;
      m3_clear <= m2_valid & m2_first;
      m4_valid <= m3_valid;
      m5_valid <= m4_valid;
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
    m4_addr  <= m3_addr;
    m4_first <= m3_first;
    m4_final <= m3_final;
    m5_addr  <= m4_addr;
    m5_first <= m4_first;
    m5_final <= m4_final;
  end

  // ---------------------------------------------------------------------------
  // Read port, shared with the fit readout
  // ---------------------------------------------------------------------------

  logic [6:0] rd_addr;

  assign rd_addr = m2_read ? m2_addr : fit_rd_addr;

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
      write_valid <= m5_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_addr  <= m5_addr;
    write_first <= m5_first;
    write_final <= m5_final;
  end

  // ---------------------------------------------------------------------------
  // Two-cycle add
  // ---------------------------------------------------------------------------

  // The read word and the two rows of the statistic meet in one carry-save
  // level, and the sum is cut into 6-bit chunks whose carries wait a cycle.
  // A chunk that carries out is never all ones, so in the second cycle each
  // chunk takes at most one carry from below. Which chunks are all ones is
  // found in the first cycle.
  localparam int CHUNK  = 6;
  localparam int CHUNKS = (32 + CHUNK - 1) / CHUNK;
  localparam int TOP    = (CHUNKS - 1) * CHUNK;
  localparam int SPLIT  = 32 + 2 * CHUNKS - 3;

  function automatic logic [SPLIT-1:0] chunk_add(
    input logic [31:0] old,
    input logic [31:0] sum_row,
    input logic [31:0] carry_row
  );
    logic [31:0]       x;
    logic [31:0]       y;
    logic [31:0]       total;
    logic [CHUNKS-2:0] carries;
    logic [CHUNKS-2:1] ones;
    logic [CHUNK:0]    part;
    x = old ^ sum_row ^ carry_row;
    y = {(old[30:0] & sum_row[30:0]) | (old[30:0] & carry_row[30:0])
         | (sum_row[30:0] & carry_row[30:0]), 1'b0};
    for (int k = 0; k < CHUNKS - 1; k++) begin
      part                  = {1'b0, x[k*CHUNK+:CHUNK]} + {1'b0, y[k*CHUNK+:CHUNK]};
      total[k*CHUNK+:CHUNK] = part[CHUNK-1:0];
      carries[k]            = part[CHUNK];
      if (k > 0) begin
        ones[k] = &part[CHUNK-1:0];
      end
    end
    total[31:TOP] = x[31:TOP] + y[31:TOP];
    return {ones, carries, total};
  endfunction

  function automatic logic [31:0] carry_add(
    input logic [SPLIT-1:0] chunks
  );
    logic [31:0]       total;
    logic [CHUNKS-2:0] carries;
    logic [CHUNKS-2:1] ones;
    logic [31:0]       result;
    logic              carry_in;
    {ones, carries, total} = chunks;
    result[CHUNK-1:0] = total[CHUNK-1:0];
    carry_in          = carries[0];
    for (int k = 1; k < CHUNKS - 1; k++) begin
      result[k*CHUNK+:CHUNK] = total[k*CHUNK+:CHUNK] + CHUNK'(carry_in);
      carry_in               = carries[k] | (carry_in & ones[k]);
    end
    result[31:TOP] = total[31:TOP] + (32 - TOP)'(carry_in);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // One macro per statistic
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_stat

    logic [63:0]          sram_rd_data;
    logic [63:0]          old_word;
    logic [63:0]          write_data;
    logic [2*SPLIT-1:0]   chunks;

    fse_sram u_sram (
      .clk     (clk),
      .rd_en   (m2_read | fit_rd_en[s]),
      .rd_addr (rd_addr),
      .rd_data (sram_rd_data),
      .wr_en   (write_valid),
      .wr_addr (write_addr),
      .wr_data (write_data)
    );

    // Read register beside the macro. A first-sweep write reads nothing and
    // adds to zero.
    always_ff @(posedge lane_clk) begin
      if (m3_clear) begin
        old_word <= '0;
      end else begin
        old_word <= sram_rd_data;
      end
    end

    assign rd_data[64*s+63:64*s] = old_word;

    // add
    always_ff @(posedge lane_clk) begin
      chunks     <= {chunk_add(old_word[63:32], stat[128*s+127:128*s+96], stat[128*s+95:128*s+64]),
                     chunk_add(old_word[31:0], stat[128*s+63:128*s+32], stat[128*s+31:128*s])};
      write_data <= {carry_add(chunks[2*SPLIT-1:SPLIT]), carry_add(chunks[SPLIT-1:0])};
    end

    // Block exponent, one's complement magnitude of the final writes. The
    // first sweep of every window clears it, so it takes no reset.
    logic [31:0] magnitude_or;

    always_ff @(posedge lane_clk) begin
      if (write_valid && write_first) begin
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
