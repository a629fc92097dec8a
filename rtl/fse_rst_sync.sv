// ============================================================================
// fse_rst_sync.sv  reset synchronizer, synchronous active-high output
// ============================================================================

module fse_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic rst_n_meta;
  logic rst_n_sync;

  // The pin enters the first flop with no logic ahead of it. Assertion is
  // synchronous as well, because the library has no scan flop with an
  // asynchronous reset.
  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n_in;
    rst_n_sync <= rst_n_meta;
  end

  assign rst_out = ~rst_n_sync;

endmodule
