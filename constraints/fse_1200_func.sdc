# ============================================================================
# fse_1200_func.sdc  speed grade 1200, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period  833
set apb_period   10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# scan_en is held low in functional operation, so every scan flop captures its
# D input and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets and common constraints
# ----------------------------------------------------------------------------

set tap_budget    542
set dly_budget    375
set south_budget  4500

source [file join [file dirname [info script]] fse_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan flop's SI setup arc is unconditional, so the timer still times
# scan_in to every chain head while scan_en is held low. No data is captured
# from SI in this mode.
set_false_path -from [get_ports scan_in*]
