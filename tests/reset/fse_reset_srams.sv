// ============================================================================
// fse_reset_srams.sv  SRAM clock pins known after reset
// ============================================================================

`timescale 1ns/1ps

module fse_reset_srams (
  input logic rclk,
  input logic wclk
);

  initial
    fse_reset_tb.sram_pins += 2;

  always @(rclk, wclk)
    if (fse_reset_tb.checking && $isunknown({rclk, wclk}))
      fse_reset_tb.note_sram($sformatf("%m: rclk %b wclk %b", rclk, wclk));

endmodule

bind fakeregfile_128x64 fse_reset_srams u_reset_clocks (.rclk(rclk), .wclk(wclk));
