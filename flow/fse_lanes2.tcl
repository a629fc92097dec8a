# ============================================================================
# fse_lanes2.tcl  Two-lane derivative settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline sized from the two-lane netlist by the block's rule: 6,710.1 um2 of
# cells and 1,685.4 um2 of SRAMs at 53% give a die 101.25 um wide, raised by
# one site so that the east column closes the core's east edge.
set die_width_frozen  101.304
set die_height_frozen 162.000

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Three columns of two SRAMs, by lane and statistic: lane 0's XIQ and YIQ in
# the west column, the Stokes SRAMs (SXY) of both lanes in the middle and
# lane 1's XIQ and YIQ in the east column. Every column faces west.
set sram_columns {{0 R0 west} {stokes R0 west} {1 R0 west}}
set sram_column_members {
  0      {{0 0} {0 1}}
  stokes {{0 2} {1 2}}
  1      {{1 0} {1 1}}
}

# The columns stand at the chip's contact pitch, so that a column of
# contacts lies over each of them.
set sram_column_pitch 32.4

# Both lanes' Stokes products and accumulators sit west of the middle
# column. The first pattern that matches a register's name gives its region.
set region_registers {
  stokes {^g_lane\[[0-9]+\]\.(u_prod\.u_sxy|u_accum\.g_stat\[2\])\.}
  0      {^g_lane\[0\]\.}
  1      {^g_lane\[1\]\.}
}

# The Stokes products' first rows sit beside their registers, so that each
# lane's bin values cross an SRAM column, not the wider partial products.
set region_load_owned {stokes}

# The tap input flops keep to the strip beside their pins.
set tap_strip_region 1

# A two-SRAM stack leaves a north band of about 80 um for the fit engine.
set fit_band_share   0.50

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The 324 tap pins at the minimum pitch of 0.288 um need more than the
# 67.2 um stack.
set west_pin_span    93.312

# Every pin stands the minimum pitch clear of its neighbours.
set south_centre_clear 1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The chip's contacts stand centred over the SRAM columns, the first at
# x = 31.198 um. The M9 straps move 1.768 um east of the block's, so that a
# VDD strap lies 1.35 um west of each contact's centre, as in the block, and
# every 10 um contact covers two straps of its net.
set pdn_m9           {1.600 1.100 5.400 4.468}
