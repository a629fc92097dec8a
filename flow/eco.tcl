# ============================================================================
# eco.tcl  Timing and electrical ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

set ::clock_tree_built 1
load_stage $build_dir/9_route.odb {slow fast}
set block [ord::get_db_block]

set report_file $build_dir/10_eco.rpt
set report [open $report_file w]

proc note {text} {
  puts $::report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The parasitics are extracted as the sign-off extracts them, written out
# and read back for both corners. The kit has one RC set, so the slow and the
# fast corner read the same file. The constraints are read again afterwards,
# because the port budgets count from the mean clock arrival on these wires.
define_process_corner -ext_model_index 0 X
set rules $extraction_rules

proc extract_routed {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build_dir/10_eco.spef
  read_spef $::build_dir/10_eco.spef
  load_mode func
}

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
# A mode fails where setup or hold at either corner comes within its ECO
# margin, or where any slew, capacitance or fanout limit is broken. The
# result is a dict of the failing modes, each with the kinds of repair that
# it needs.
proc findings {label} {
  set failing [dict create]
  foreach mode {func shift} {
    load_mode $mode
    set setup  [sta::worst_slack -max]
    set hold   [sta::worst_slack -min]
    set slews  [sta::max_slew_violation_count]
    set loads  [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    note [format "ECO %-8s %-5s setup %7.1f ps, hold %7.1f ps, %d slew, %d capacitance, %d fanout violations" \
      $label $mode $setup $hold $slews $loads $fanout]
    set needs {}
    if {$slews || $loads || $fanout} {
      lappend needs design
    }
    if {$setup < $::eco_setup_margin} {
      lappend needs setup
    }
    if {$hold < $::eco_hold_margin} {
      lappend needs hold
    }
    if {[llength $needs]} {
      dict set failing $mode $needs
    }
  }
  load_mode func
  return $failing
}

# ----------------------------------------------------------------------------
# Change tracking
# ----------------------------------------------------------------------------
# Each instance's master and place, and each net's pins, before a repair.
# Cells that keep both are locked while the new and resized ones are
# legalized, and nets whose pins changed or moved lose their wires, so that
# the router takes them again.
proc snapshot {} {
  array unset ::before_inst
  array unset ::before_net
  foreach inst [$::block getInsts] {
    set ::before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$::block getNets] {
    set ::before_net([$net getName]) [net_pins $net]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc inst_changed {inst} {
  set name [$inst getName]
  if {![info exists ::before_inst($name)]} {
    return 1
  }
  lassign $::before_inst($name) master location
  return [expr {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location}]
}

proc legalize_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![inst_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

proc unroute_changes {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![info exists ::before_net($name)] || [net_pins $net] ne $::before_net($name)}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[inst_changed [$iterm getInst]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend nets $net
    }
  }
  set removed 0
  foreach name [array names ::before_inst] {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  set changed 0
  foreach inst [$::block getInsts] {
    if {[inst_changed $inst]} {
      incr changed
    }
  }
  note "ECO: $changed cells new, resized or moved, $removed removed, $unrouted of [llength $nets] touched nets unrouted"
  return [expr {$changed + $removed}]
}

# Legalize and route what changed since the snapshot, and extract again
proc route_changes {label} {
  legalize_changes
  set changed [unroute_changes]
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/10_eco.drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::build_dir/10_eco.antenna.rpt]
  note "ECO: $label routed with $violations router violations and $antennas antenna violations"
  extract_routed
  return $changed
}

# ----------------------------------------------------------------------------
# Tap input buffers
# ----------------------------------------------------------------------------
# The repairs leave each tap input's buffer alone. Where a tap input limits
# setup at the slow corner and has hold to spare at the fast corner, its
# buffer becomes a faster hold buffer: the slowest one that brings its setup
# slack up to that of the paths from elsewhere, or else the fastest one that
# keeps its hold slack at least at the worst of all tap inputs. The buffers
# start as the slowest hold buffer of the cell set, so none can be made
# slower for more hold.
proc tap_inputs {} {
  set inputs {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $::tap_port_pattern [$bterm getName]]} {
      lappend inputs [list [$bterm getName] [[lindex [[$bterm getNet] getITerms] 0] getInst]]
    }
  }
  return $inputs
}

proc tap_slack {port delay corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner]
  return [get_property [lindex $paths 0] slack]
}

proc size_tap_buffers {} {
  set goal ""
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {![string match $::tap_port_pattern [get_full_name [get_property $path startpoint]]]} {
      set goal [get_property $path slack]
      break
    }
  }
  if {$goal eq ""} {
    note "ECO: tap inputs, no path from elsewhere to set a setup goal"
    return 0
  }
  set floor ""
  foreach entry [tap_inputs] {
    set hold [tap_slack [lindex $entry 0] min fast]
    if {$floor eq "" || $hold < $floor} {
      set floor $hold
    }
  }
  note [format "ECO: tap inputs, setup goal %.1f ps (paths from elsewhere), hold floor %.1f ps (worst tap input)" $goal $floor]
  set ::tap_floor $floor

  set sized 0
  foreach entry [tap_inputs] {
    lassign $entry port buffer
    set start [[$buffer getMaster] getName]
    set setup [tap_slack $port max slow]
    if {$setup >= $goal} {
      continue
    }
    $buffer setDoNotTouch 0
    set choice $start
    foreach master [lreverse $::eco_tap_buffers] {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set setup [tap_slack $port max slow]
      set hold [tap_slack $port min fast]
      if {$hold < $floor} {
        break
      }
      set choice $master
      set result [list $setup $hold]
      if {$setup >= $goal} {
        break
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $choice]
    $buffer setDoNotTouch 1
    if {$choice ne $start} {
      incr sized
      note [format "ECO: %-18s %s to %s, setup %.1f ps, hold %.1f ps" $port $start $choice {*}$result]
    }
  }
  return $sized
}

# A resized buffer's nets are routed anew, and the new wire can differ much
# from the one that the buffer was sized on (setup +30 ps and hold -9 ps on
# one tap input in a trial). Tap inputs that end below the hold floor step
# back to the next slower buffer, and are routed again.
proc slow_tap_buffers {} {
  set slowed 0
  foreach entry [tap_inputs] {
    lassign $entry port buffer
    set hold [tap_slack $port min fast]
    if {$hold >= $::tap_floor} {
      continue
    }
    set master [[$buffer getMaster] getName]
    set index [lsearch -exact $::eco_tap_buffers $master]
    if {$index < 0 || $index == [llength $::eco_tap_buffers] - 1} {
      continue
    }
    set slower [lindex $::eco_tap_buffers [expr {$index + 1}]]
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $slower]
    $buffer setDoNotTouch 1
    incr slowed
    note [format "ECO: %-18s %s to %s, routed hold %.1f ps below the floor" $port $master $slower $hold]
  }
  return $slowed
}

# ----------------------------------------------------------------------------
# Register skew
# ----------------------------------------------------------------------------
# Where a register skew limit is set (eco_skew_limit, ps at the slow corner),
# the gates whose registers are the earliest or the latest are trimmed on
# the extracted wires: the wire cell ahead of a gate and the buffers that a
# gate drives each try every size of the branch cells, and the change that
# narrows the skew most is kept, one at a time, while a slew bound holds at
# the pins that the cell drives. The sized cells are then routed again.
proc clock_registers {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[$::block findInst [get_name [get_property $pin instance]]] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_skew {pins} {
  lassign [pins_range $pins] low high
  return [expr {$high - $low}]
}

proc gate_knobs {gate} {
  set knobs {}
  set driver ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match clock_branch_* [$driver getName]]} {
    lappend knobs [list $driver]
  }
  set first_stage {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend first_stage $inst
    }
  }
  if {[llength $first_stage]} {
    lappend knobs $first_stage
  }
  return $knobs
}

proc knob_slew {cells} {
  set worst 0.0
  foreach cell $cells {
    set worst [expr {max($worst, [load_slew [[$cell findITerm Y] getNet]])}]
  }
  return $worst
}

proc trim_skew {} {
  set pins [clock_registers]
  array unset gate_of
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      foreach pin [gate_registers $inst] {
        set gate_of([get_full_name $pin]) $inst
      }
    }
  }
  set start [register_skew $pins]
  set changes 0
  for {set step 0} {$step < $::eco_skew_steps} {incr step} {
    set skew [register_skew $pins]
    if {$skew <= $::eco_skew_limit - $::eco_skew_margin} {
      break
    }
    set values [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]]
    set gates {}
    foreach entry [list [lindex $values 0] [lindex $values end]] {
      set name [get_full_name [lindex $entry 0]]
      if {[info exists gate_of($name)] && $gate_of($name) ni $gates} {
        lappend gates $gate_of($name)
      }
    }
    set best [list "" "" $skew]
    foreach gate $gates {
      foreach cells [gate_knobs $gate] {
        set size [[[lindex $cells 0] getMaster] getName]
        foreach master_name $::cts_branch_cells {
          foreach cell $cells {
            $cell swapMaster [[ord::get_db] findMaster $master_name]
          }
          set trial [register_skew $pins]
          if {[knob_slew $cells] <= $::eco_skew_slew && $trial < [lindex $best 2] - 0.2} {
            set best [list $cells $master_name $trial]
          }
        }
        foreach cell $cells {
          $cell swapMaster [[ord::get_db] findMaster $size]
        }
      }
    }
    lassign $best cells master_name trial
    if {$cells eq ""} {
      break
    }
    foreach cell $cells {
      $cell swapMaster [[ord::get_db] findMaster $master_name]
    }
    incr changes
    note [format "ECO: skew %.1f to %.1f ps, %d cells to %s from %s" $skew $trial [llength $cells] \
      $master_name [[lindex $cells 0] getName]]
  }
  note [format "ECO: register skew %.1f ps on the routed wires, %.1f ps after %d changes, limit %.1f ps" \
    $start [register_skew $pins] $changes $::eco_skew_limit]
  return $changes
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
extract_routed
if {$eco_skew_limit > 0} {
  for {set pass 1} {$pass <= $eco_skew_rounds} {incr pass} {
    snapshot
    global_route -start_incremental
    if {![trim_skew]} {
      global_route -end_incremental
      break
    }
    route_changes "register skew, pass $pass"
  }
}
set failing [findings routed]

snapshot
global_route -start_incremental
set tap_sized [size_tap_buffers]
if {$tap_sized} {
  route_changes "tap buffers"
  for {set pass 1} {$pass <= [llength $eco_tap_buffers]} {incr pass} {
    snapshot
    global_route -start_incremental
    if {![slow_tap_buffers]} {
      global_route -end_incremental
      break
    }
    route_changes "slower tap buffers, pass $pass"
  }
  set failing [findings "tap sized"]
} else {
  global_route -end_incremental
  note "ECO: no tap input buffer sized"
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs the failing modes on the extracted wires, legalizes the
# changed cells alone, routes the touched nets and extracts again.
set round 0
while {[dict size $failing] && $round < $eco_rounds} {
  incr round
  snapshot
  global_route -start_incremental

  dict for {mode needs} $failing {
    load_mode $mode
    if {"design" in $needs} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    if {"setup" in $needs} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $needs} {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
  }
  load_mode func

  # A round that changes nothing would only repeat, so the rounds stop.
  if {![route_changes "round $round"]} {
    note "ECO: round $round changed nothing, repairs stop"
    break
  }
  set failing [findings "round $round"]
}

set met "setup, hold, slew, capacitance and fanout are met in func and shift at the slow and fast corners"
if {$round == 0 && !$tap_sized} {
  note "ECO: nothing to fix, $met"
} elseif {$round == 0} {
  note "ECO: $tap_sized tap input buffers sized, no repair needed, $met"
} elseif {[dict size $failing]} {
  note "ECO: [dict size $failing] modes still fail after $round rounds: [dict keys $failing]"
} else {
  note "ECO: all met after $round rounds"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
report_stage_figures 10_eco {slow fast}
write_db $build_dir/10_eco.odb
write_def $build_dir/10_eco.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The worst setup path at the slow corner and the worst hold path at the fast
# corner of each mode, with the clock paths in full
close $report
foreach mode {func shift} {
  load_mode $mode
  set channel [open $report_file a]
  puts $channel "\nMode $mode"
  close $channel
  report_checks -corner slow -path_delay max -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report_file
  report_checks -corner fast -path_delay min -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
}
report_design_area
