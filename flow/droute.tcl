# ============================================================================
# droute.tcl  Detailed routing, antennas and routed timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

set ::clock_tree_built 1
load_stage $build_dir/8_groute.odb {slow fast}

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------
# The global routes hold no overflow, or their stage would have stopped.
# Detailed routing is started only once setup is nearly met on them.
set_global_routing_layer_adjustment [join $signal_layers -] $groute_adjustment
global_route
estimate_parasitics -global_routing
set entry_slack [sta::worst_slack -max]
puts [format "Route: setup slack on the global routes %.1f ps, limit %.1f ps" $entry_slack $droute_setup_limit]
if {$entry_slack < $droute_setup_limit} {
  error [format "setup slack %.1f ps on the global routes is below %.1f ps: repair before detailed routing" \
    $entry_slack $droute_setup_limit]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/9_route.drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Route: $violations router violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/9_route.antenna.rpt]
puts "Route: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
set rules $extraction_rules
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns

proc repair_routed {mode} {
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "Route: %s mode, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $mode [sta::worst_slack -max] [sta::worst_slack -min] $slews $loads]
  if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $slews > 0 || $loads > 0} {
    hook_repair_routed $::rules
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts [format "Route: %s mode after repair, %d slew and %d capacitance violations" \
      $mode [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
}

repair_routed func

# The scan_en tree and the paths from the scan ports were last repaired on
# the global routes, and in func their nets are constant or false paths.
load_mode shift
repair_routed shift
load_mode func
repair_routed func
report_stage_figures 9_route {slow fast}

write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def
