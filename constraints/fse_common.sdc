# ============================================================================
# fse_common.sdc  margins, port budgets and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock slew at every pin of both trees, at every corner
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cells' derate.
set sram_cell [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_pclk]

# Tap, west edge
set tap_inputs  [get_ports {tap_valid tap_frame_start tap_xk_* tap_xm_* tap_yk_* tap_ym_*}]
set tap_outputs [get_ports tap_grp*]
set_input_delay  {*}$core_edge -max $tap_budget $tap_inputs
set_input_delay  {*}$core_edge -min 0           $tap_inputs
set_output_delay {*}$core_edge -max $tap_budget $tap_outputs
set_output_delay {*}$core_edge -min 0           $tap_outputs

# Delay words, east edge
set dly_outputs [get_ports dly_*]
set_output_delay {*}$core_edge -max $dly_budget $dly_outputs
set_output_delay {*}$core_edge -min 0           $dly_outputs

# APB, south edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max $south_budget $apb_inputs
set_input_delay  {*}$apb_edge -min 0             $apb_inputs
set_output_delay {*}$apb_edge -max $south_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0             $apb_outputs

# Scan, south edge
# Chain 15 holds the apb_pclk flops and chains 0 to 14 the clk flops, so each
# scan_in and scan_out bit is timed on the clock of its own chain. A bit on
# both clocks would form a crossing that the functional false path on scan_in
# leaves unbounded. scan_en reaches both domains and carries both budgets.
set apb_chain 15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == $apb_chain} continue
  lappend core_scan_in  {*}[get_ports scan_in\[$chain\]]
  lappend core_scan_out {*}[get_ports scan_out\[$chain\]]
}
set apb_scan_in  [get_ports scan_in\[$apb_chain\]]
set apb_scan_out [get_ports scan_out\[$apb_chain\]]
set scan_enable  [get_ports scan_en]

set_input_delay  {*}$core_edge -max $south_budget            $core_scan_in
set_input_delay  {*}$core_edge -min 0                        $core_scan_in
set_output_delay {*}$core_edge -max $south_budget            $core_scan_out
set_output_delay {*}$core_edge -min 0                        $core_scan_out
set_input_delay  {*}$apb_edge  -max $south_budget            $apb_scan_in
set_input_delay  {*}$apb_edge  -min 0                        $apb_scan_in
set_output_delay {*}$apb_edge  -max $south_budget            $apb_scan_out
set_output_delay {*}$apb_edge  -min 0                        $apb_scan_out
set_input_delay  {*}$core_edge -max $south_budget            $scan_enable
set_input_delay  {*}$core_edge -min 0                        $scan_enable
set_input_delay  {*}$apb_edge  -max $south_budget -add_delay $scan_enable
set_input_delay  {*}$apb_edge  -min 0             -add_delay $scan_enable

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set crossing_bound [expr {min($core_period, $apb_period)}]

# rst_n and apb_presetn are asynchronous and enter each clock domain through a
# two-flop synchronizer. Bound the pin to first stage wire to the shorter
# period and drop its hold check.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and apb_pclk are asynchronous. The register handshake synchronizes req
# and ack in two flops and holds address, data and read data until the far
# side has seen the toggle, so these paths are only bounded to the shorter
# period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
