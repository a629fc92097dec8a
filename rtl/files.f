// ============================================================================
// files.f  RTL sources of fse in compile order
// ============================================================================

rtl/fse_icg.sv
rtl/fse_sram.sv
rtl/fse_sync.sv
rtl/fse_rst_sync.sv
rtl/fse_tap.sv
rtl/fse_ctrl.sv
rtl/fse_sep.sv
rtl/fse_cmul.sv
rtl/fse_prod.sv
rtl/fse_accum.sv
rtl/fse_cordic.sv
rtl/fse_rsum.sv
rtl/fse_solve.sv
rtl/fse_loop.sv
rtl/fse_fit.sv
rtl/fse_apb.sv
rtl/fse_regs.sv
rtl/fse.sv
