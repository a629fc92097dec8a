# ============================================================================
# fse_lanes2_two_columns.tcl  Two-column comparison of the derivative
# ============================================================================

# The derivative's settings with two columns of three SRAMs, one for each
# lane as in the block, placed once to compare with the three columns.
source [file join [file dirname [info script]] fse_lanes2.tcl]

set sram_columns        {{0 R0 west} {1 R0 west}}
set sram_column_members {}
set sram_column_pitch   0
set region_registers    {}

# A three-SRAM stack of 100.8 um leaves a north band of about 47 um.
set fit_band_share      0.29

# With lane regions, global placement stops at GPL-0301: the fit band and the
# strip below the stack, outside the regions, are filled to 101.7%. The
# comparison is placed without them.
set lane_region_type none
