# ============================================================================
# place.tcl  Global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set step $::env(FLOW_STEP)
if {$step ni {scan final}} {
  error "unknown placement step $step"
}

# ============================================================================
# First placement, for the scan chain order
# ============================================================================
if {$step eq "scan"} {
  load_stage $build_dir/3_scan.odb

  global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad

  write_db $build_dir/4_place_scan.odb
  write_def $build_dir/4_place_scan.def
}

# ============================================================================
# Final placement
# ============================================================================
if {$step eq "final"} {
  load_stage $build_dir/5_stitch.odb

  # --------------------------------------------------------------------------
  # Global placement
  # --------------------------------------------------------------------------
  global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $place_pad -pad_right $place_pad

  # The buffer strips beside the SRAM pins and the lane regions only steer
  # global placement. They go now, so that the legalizer, the clock tree and
  # the repairs can use the room kept there and put buffers among the lanes'
  # cells.
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  # --------------------------------------------------------------------------
  # Electrical repair
  # --------------------------------------------------------------------------
  # scan_en is held at 0 in func, and the resizer leaves nets under a case
  # analysis alone. Release it here so that its thousands of SE pins get a
  # buffer tree, then hold it again for timing.
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  # --------------------------------------------------------------------------
  # Timing repair, ideal clocks
  # --------------------------------------------------------------------------
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin

  # --------------------------------------------------------------------------
  # Detailed placement
  # --------------------------------------------------------------------------
  detailed_placement
  improve_placement
  check_placement

  estimate_parasitics -placement

  write_db $build_dir/6_place.odb
  write_def $build_dir/6_place.def

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------
  report_design_area
  report_worst_slack -max
  report_tns

  set report $build_dir/6_place.timing.rpt
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay max -path_group apb_pclk -group_path_count 1 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # One line for each of the worst core paths: slack, cell stages, ends
  set table [open $build_dir/6_place.paths.rpt w]
  puts $table [format "%8s %6s  %-56s %s" slack stages startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 40 \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts $table [format "%8.1f %6d  %-56s %s" [get_property $path slack] \
      [expr {[llength [get_property $path points]] / 2}] \
      [get_property [get_property $path startpoint] full_name] \
      [get_property [get_property $path endpoint] full_name]]
  }
  close $table
}
