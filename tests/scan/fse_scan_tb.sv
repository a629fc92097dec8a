// ============================================================================
// fse_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module fse_scan_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD     = 10.0;
  localparam int  MAX_LENGTH = 4096;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk      = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  wire  [1:0]  tap_grp;
  wire  [11:0] dly_xi;
  wire  [11:0] dly_xq;
  wire  [11:0] dly_yi;
  wire  [11:0] dly_yq;
  wire         dly_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  fse dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .tap_valid       (1'b0),
    .tap_frame_start (1'b0),
    .tap_xk_i        (40'd0),
    .tap_xk_q        (40'd0),
    .tap_xm_i        (40'd0),
    .tap_xm_q        (40'd0),
    .tap_yk_i        (40'd0),
    .tap_yk_q        (40'd0),
    .tap_ym_i        (40'd0),
    .tap_ym_q        (40'd0),
    .tap_grp         (tap_grp),
    .dly_xi          (dly_xi),
    .dly_xq          (dly_xq),
    .dly_yi          (dly_yi),
    .dly_yq          (dly_yq),
    .dly_valid       (dly_valid),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks run at the shift period and in phase.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) apb_pclk = ~apb_pclk;

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // The first part of each stream walks a one through the chain every CHAINS
  // bits, offset by the chain number so that neighbouring chains differ. The
  // second part, as long as the longest chain, is a pseudo-random stream, a
  // hash of chain and cycle. The shift runs until every chain has returned
  // both parts whole.
  localparam int WALK_LENGTH = 4 * CHAINS;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] hash;
    if (cycle < WALK_LENGTH) begin
      return ((cycle % CHAINS) == chain);
    end
    hash = mix({chain[7:0], cycle[23:0]});
    return hash[0];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // A bit driven after falling edge t is taken by the first flop at the next
  // rising edge and reaches scan_out after as many rising edges as the chain
  // has flops. Each flop passes its SI to QN inverted, so a chain of odd
  // length returns the complement.
  int    length         [CHAINS];
  int    checked        [CHAINS];
  int    mismatches     [CHAINS];
  int    first_mismatch [CHAINS];
  string chain_file;
  int    longest;
  int    cycles;
  int    failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain list: +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    $readmemh(chain_file, length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d read from %s", chain, length[chain], chain_file);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain]        = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end
    cycles = 2 * longest + WALK_LENGTH;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ length[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    $display("chain  flops  checked  mismatches  first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %10d  %s", chain, length[chain], checked[chain],
               mismatches[chain],
               (first_mismatch[chain] < 0) ? "-" : $sformatf("cycle %0d", first_mismatch[chain]));
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
