# ============================================================================
# fse_lp.tcl  Low-power respin settings, read after the block's
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin takes the clock through a gate of its own.
set sram_port_gates 1

# Release 1.2's tree gave a mean arrival of 299.0 ps at the registers of clk
# at this stage, and 290.2 ps at sign-off, which the chip's clock offset
# equals. The respin's tree came out 16.4 ps shorter at this stage and
# 10.7 ps at sign-off (run record "Low-power respin", layout L1), so delay
# cells at the root make up the difference.
set cts_insertion_target 299.0
