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

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------
  # The clusters are laid out from the lane regions, so they go in before the
  # regions are removed. Their flops join the clock net now, so that the tree
  # builder balances them as sinks.
  source [file join [file dirname [info script]] spares.tcl]

  # The buffer strips beside the SRAM pins and the lane regions only steer
  # global placement. They go now, so that the legalizer, the clock tree and
  # the repairs can use the room kept there and put buffers among the lanes'
  # cells.
  set block [ord::get_db_block]
  set db [ord::get_db]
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
  # SRAM port gates
  # --------------------------------------------------------------------------
  # Each gate goes beside its macro's clock pin, outside the halo on the pin
  # side, and is held there once legalized.
  set port_gates {}
  if {$sram_port_gates} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master} {
        continue
      }
      set sram_box [$inst getBBox]
      foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set gate [$other getInst]
          }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
          error "SRAM [$inst getName] has no clock gate on $pin"
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
          set pin_x [expr {[$sram_box xMax] + [ord::microns_to_dbu $sram_halo]}]
        } else {
          set pin_x [expr {[$sram_box xMin] - [ord::microns_to_dbu $sram_halo] - [[$gate getMaster] getWidth]}]
        }
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        lappend port_gates $gate
      }
    }
    puts "Place: [llength $port_gates] SRAM port gates beside their pins"
  }

  # --------------------------------------------------------------------------
  # Port buffers and electrical repair
  # --------------------------------------------------------------------------
  # scan_en is held at 0 in func, and the resizer leaves nets under a case
  # analysis alone, and ports that are constant there unbuffered. Release it
  # here, so that scan_en and the scan outputs get port buffers and its
  # thousands of SE pins a buffer tree, then hold it again for timing.
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  buffer_ports -inputs -outputs

  # Each tap input's buffer stays at its pin, or at most tap_buffer_reach
  # before its flop where the flop lies further away. The wire that it drives
  # adds to hold at the fast corner, and a long one costs setup and slew at
  # the slow corner.
  set tap_inputs 0
  set tap_buffers 0
  set tap_pairs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $tap_port_pattern [$bterm getName]]} {
      continue
    }
    incr tap_inputs
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "tap input [$bterm getName] meets [llength $loads] pins instead of its port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set output [[$buffer findITerm Y] getNet]
    set sinks [$output getITerms]
    set flop [[lindex $sinks [expr {[lindex $sinks 0] eq [$buffer findITerm Y]}]] getInst]
    if {[llength $sinks] != 2 || ![[$flop getMaster] isSequential]
        || ![get_property [get_lib_cells */[[$buffer getMaster] getName]] is_buffer]} {
      error "tap input [$bterm getName] has no port buffer of its own ahead of one flop"
    }
    $buffer swapMaster [$db findMaster $tap_port_buffer]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($buffer_x - $flop_x) + abs($buffer_y - $flop_y)}]
    set reach [ord::microns_to_dbu $tap_buffer_reach]
    if {$distance > $reach} {
      set share [expr {double($reach) / $distance}]
      $buffer setLocation [expr {round($flop_x + $share * ($buffer_x - $flop_x))}] \
        [expr {round($flop_y + $share * ($buffer_y - $flop_y))}]
    }
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    $output setDoNotTouch 1
    lappend tap_pairs [list $buffer $flop]
    incr tap_buffers
  }
  puts "Place: $tap_inputs tap inputs, $tap_buffers behind a $tap_port_buffer"

  repair_design -slew_margin $slew_margin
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
  foreach gate $port_gates {
    $gate setPlacementStatus FIRM
  }
  improve_placement

  # Tap buffers nearer than tap_buffer_wire to their flop move north along
  # the edge, or south at the core's top, and are legalized again. The
  # legalizer of every later stage pulls such a pair together again, so
  # both cells are held firm from here on.
  set core [$block getCoreArea]
  set wire [ord::microns_to_dbu $tap_buffer_wire]
  set row [ord::microns_to_dbu $row_height]
  set moved 0
  foreach pair $tap_pairs {
    lassign $pair buffer flop
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$flop getLocation] flop_x flop_y
    set short [expr {$wire - abs($buffer_x - $flop_x) - abs($buffer_y - $flop_y)}]
    if {$short <= 0} {
      continue
    }
    set step [expr {$wire - abs($buffer_x - $flop_x)}]
    set y [expr {$flop_y + $step}]
    if {$y + $row > [$core yMax]} {
      set y [expr {$flop_y - $step}]
    }
    $buffer setLocation $buffer_x $y
    $flop setPlacementStatus FIRM
    incr moved
  }
  detailed_placement
  foreach pair $tap_pairs {
    foreach inst $pair {
      $inst setPlacementStatus FIRM
    }
  }
  puts "Place: $moved tap buffers moved to $tap_buffer_wire um from their flop"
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
  report_stage_figures 6_place slow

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
