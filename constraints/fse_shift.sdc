# ============================================================================
# fse_shift.sdc  scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  10000
set apb_period   10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Port budgets and common constraints
# ----------------------------------------------------------------------------

# scan_en is left free here and timed like the other south-edge inputs.
set tap_budget    4500
set dly_budget    4500
set south_budget  4500

source [file join [file dirname [info script]] fse_common.sdc]
