# ============================================================================
# groute.tcl  Global routing and timing repair on its wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage $build_dir/7_cts.odb {slow fast}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment [join $signal_layers -] $groute_adjustment
file delete $build_dir/8_groute.congestion.rpt
# Without -allow_congestion an overflow stops the stage here.
global_route -verbose -congestion_report_file $build_dir/8_groute.congestion.rpt

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift mode, with the scan enable free
load_mode shift
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
load_mode func
repair_timing -setup -setup_margin $groute_setup_margin

detailed_placement
check_placement

# Cells that the repair moved or added get their routes anew.
global_route -start_incremental
global_route -verbose -end_incremental -congestion_report_file $build_dir/8_groute.congestion.rpt
estimate_parasitics -global_routing

# The incremental route ends without an error where it leaves an overflow,
# so its report, which the router writes only where it finds congestion, is
# read here.
set congestion 0
if {[file exists $build_dir/8_groute.congestion.rpt]} {
  set channel [open $build_dir/8_groute.congestion.rpt]
  set congestion [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$congestion} {
  error "global routing left $congestion congested gcell edges (8_groute.congestion.rpt)"
}

write_db $build_dir/8_groute.odb
write_def $build_dir/8_groute.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_stage_figures 8_groute {slow fast}

set report $build_dir/8_groute.timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

load_mode shift
set channel [open $report a]
puts $channel "\nShift mode"
close $channel
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
