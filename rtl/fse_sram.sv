// ============================================================================
// fse_sram.sv  128x64 two-port SRAM wrapper
// ============================================================================

module fse_sram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  ({64{1'b1}}),
    .wdata_in  (wr_data),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
