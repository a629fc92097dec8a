# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set step $::env(FLOW_STEP)
if {$step ni {swap stitch}} {
  error "unknown scan step $step"
}

# ============================================================================
# Netlist tracing
# ============================================================================
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock of a flop is the port found back through clock gates, buffers
# and inverters.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose D comes from a port or from a flop of another clock, through
# buffers at most, is the first stage of a synchronizer. No chain may end on it.
proc first_stage {inst clock} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return 0
    }
    if {[string match *dbBTerm* $driver]} {
      return 1
    }
    set source [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      return [expr {[clock_port [$source findITerm CLK]] ne $clock}]
    }
    set inputs {}
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set iterm [lindex $inputs 0]
  }
  return 0
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The tie cells or buffers that drove the scan outputs low go, once they
# drive nothing else.
proc remove_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return
  }
  $driver disconnect
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      remove_driver $input
    }
  }
}

# ============================================================================
# Swap, after the floorplan
# ============================================================================
if {$step eq "swap"} {
  load_stage $build_dir/2_pdn.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  array set scan_twin $scan_flop_map

  # Each flop is rebuilt under its own name as its scan twin of the same
  # threshold flavour. SE goes to scan_en, SI stays open until stitching.
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]} {
      continue
    }
    if {![info exists scan_twin($base)]} {
      if {[regexp {^(DFF|DHL|DLL)} $base]} {
        lappend plain "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster "$scan_twin($base)_$flavour"] $name]
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
  }
  global_connect
  puts "Scan: $swapped flops swapped to scan flops"

  # Every clock gate takes scan_en on its test enable.
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {[string match ICG* [[$inst getMaster] getName]] && [$se getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its SE pin off scan_en"
    }
  }

  write_db $build_dir/3_scan.odb
  write_def $build_dir/3_scan.def
}

# ============================================================================
# Stitch, after the first global placement
# ============================================================================
if {$step eq "stitch"} {
  load_stage $build_dir/4_place_scan.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # --------------------------------------------------------------------------
  # Scan flops by clock
  # --------------------------------------------------------------------------
  array unset domain_flops
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port behind its CLK pin"
    }
    lappend domain_flops($clock) $inst
  }

  # Each clock has its own chains, as the constraints of the shift mode expect.
  array unset domain_chains
  set chain_count 0
  foreach group $scan_groups {
    lassign $group clock first last
    set domain_chains($clock) {}
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend domain_chains($clock) $chain
      incr chain_count
    }
  }
  if {$chain_count != $scan_chains} {
    error "scan groups give $chain_count chains, expected $scan_chains"
  }
  set clocks [lsort [array names domain_flops]]
  foreach clock $clocks {
    if {![info exists domain_chains($clock)]} {
      error "scan flops of clock $clock have no chain"
    }
  }
  foreach clock [array names domain_chains] {
    if {$clock ni $clocks} {
      error "chains $domain_chains($clock) of clock $clock have no scan flops"
    }
  }

  # --------------------------------------------------------------------------
  # Chain order
  # --------------------------------------------------------------------------
  # The flops of a clock are cut into upright strips of equal count. Each
  # chain goes north along the west half of its strip and comes back south
  # along the east half, so both ends lie near the south edge.
  set chains {}
  foreach clock $clocks {
    set flops [lsort -command by_x $domain_flops($clock)]
    set count [llength $flops]
    set strips [llength $domain_chains($clock)]

    # The clock's scan_in pins, from west to east
    set pins {}
    foreach chain $domain_chains($clock) {
      set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      lappend pins [list [$box xMin] $chain]
    }
    set pins [lsort -integer -index 0 $pins]

    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * $count / $strips}]
      set last  [expr {($strip + 1) * $count / $strips - 1}]
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -command by_y [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -decreasing -command by_y [lrange $members $half end]]]

      # Move the last flop that is no synchronizer stage to the end.
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index] $clock]} {
          break
        }
      }
      if {$index < 0} {
        error "every flop of a $clock chain is a synchronizer first stage"
      }
      set tail [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $tail]]

      lappend chains [list [lindex $pins $strip 1] $clock $order]
    }
  }

  # --------------------------------------------------------------------------
  # Stitch
  # --------------------------------------------------------------------------
  set gate_master [$db findMaster $scan_out_gate]
  set report [open $build_dir/scan_chains.rpt w]
  puts $report [format "%-5s %-10s %6s  %-40s %s" chain clock flops first last]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index clock order

    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $scan_in
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN] "scan_chain_${index}_[$flop getId]"]
    }

    # scan_out is the chain's last QN ANDed with scan_en, so it stays low in func.
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    remove_driver $scan_out
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $scan_out
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED

    puts $report [format "%-5d %-10s %6d  %-40s %s" $index $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $report
  global_connect

  write_db $build_dir/5_stitch.odb
  write_def $build_dir/5_stitch.def
}
