# ============================================================================
# fse_lp.tcl  Low-power respin settings, read after the block's
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin takes the clock through a gate of its own.
set sram_port_gates 1

# The fit engine's gate, the nine read-register gates and the four tap slot
# gates are hung again by arrival after the tree. The fit branch routes
# about 3.5 ps earlier against the others than the tree stage estimates
# (layouts L6 to L9), which its offset of 0 leaves it, and the others route
# as estimated (run record "Hand-off revision of the respin").
set cts_branch_offsets {
  u_fit_icg.u_cell            0.0
  *u_word_gate.u_cell         0.7
  u_tap.g_slot*.u_gate.u_cell 0.0
}

# Release 1.2's mean arrival at the registers of clk was 290.2 ps at
# sign-off, which the chip's clock offset equals. The hung branches add
# about 6 ps at this stage, and the root buffer sized for 287.0 ps before
# them gave 292.8 ps routed (layout L14).
set cts_insertion_target 287.0
set cts_insertion_sizes  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                          BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Register skew of clk at SS that the routed branches are trimmed to
set eco_skew_limit 20.0
