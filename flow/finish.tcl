# ============================================================================
# finish.tcl  Fillers, final database, netlist and routed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

set ::clock_tree_built 1
load_stage $build_dir/10_eco.odb {slow fast}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

# Every row is filled: the sites of the cells in each row add up to its length.
set site_width [ord::microns_to_dbu $site_width]
array unset used
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set used($y) [expr {([info exists used($y)] ? $used($y) : 0) + [$master getWidth]}]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set length [expr {[$box xMax] - [$box xMin]}]
  set filled [expr {[info exists used($y)] ? $used($y) : 0}]
  if {$filled < $length} {
    incr gaps
  }
}
puts "Finish: [llength [$block getRows]] rows, $gaps with unfilled sites"
if {$gaps} {
  error "$gaps rows have unfilled sites after filler placement"
}

# ----------------------------------------------------------------------------
# Final files, before any extraction
# ----------------------------------------------------------------------------
write_db $build_dir/final.odb
write_def $build_dir/final.def

set physical [list $tap_master {*}$filler_cells]
write_verilog -remove_cells $physical $build_dir/final.v

# ----------------------------------------------------------------------------
# Checks and routed timing
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
set violations [drt::detailed_route_num_drvs]
set opens [hook_count_opens]
set antennas [check_antennas]

extract_parasitics -for_timing -ext_model_file $extraction_rules

set report $build_dir/final.timing.rpt
set summary [open $build_dir/final.summary.rpt w]
foreach mode {shift func} {
  load_mode $mode
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $summary [format "%-5s %-5s %-4s worst slack %s" $mode $corner $delay $slack]
    }
  }
  puts $summary "$mode tns [sta::total_negative_slack -max]"
  puts $summary "$mode slew violations [sta::max_slew_violation_count]"
  puts $summary "$mode capacitance violations [sta::max_capacitance_violation_count]"
}
puts $summary "router violations $violations"
puts $summary "wiring faults $opens"
puts $summary "antenna violations $antennas"
close $summary
report_stage_figures final {slow fast}

report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
