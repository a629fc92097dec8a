# ============================================================================
# cts.tcl  Clock trees, SRAM clock leaves, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

load_stage $build_dir/6_place.odb {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net now and get leaf
# buffers of their own once the register tree stands. With gated ports, each
# pin keeps its gate, and the gate's clock input leaves the net instead, so
# that the tree builder meets neither.
set srams {}
set port_gates {}
if {$sram_port_gates} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach pin $sram_clock_pins {
      set gate ""
      foreach other [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set gate [$other getInst]
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] has no clock gate on $pin"
      }
      set clock_iterm [$gate findITerm CLK]
      set clock_net [$clock_iterm getNet]
      if {$clock_net eq "NULL"} {
        error "clock gate [$gate getName] of [$inst getName] has no clock"
      }
      $clock_iterm disconnect
      lappend port_gates [list $inst $pin $gate [$clock_net getName]]
    }
  }
  puts "CTS: [llength $port_gates] SRAM port gates taken off the clock nets"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set clock_net ""
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no net on $pin"
      }
      if {$clock_net ne "" && $net ne $clock_net} {
        error "SRAM [$inst getName] has its clock pins on different nets"
      }
      set clock_net $net
      $iterm disconnect
    }
    lappend srams [list $inst [$clock_net getName]]
  }
  puts "CTS: [llength $srams] SRAMs taken off the clock nets"
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -buf_list  $cts_buffers \
  -root_buf  $cts_root_buffer \
  -max_skew  $cts_max_skew \
  -max_slew  $cts_max_slew

# ----------------------------------------------------------------------------
# SRAM leaf buffers
# ----------------------------------------------------------------------------
# Each SRAM's clock pins get a buffer of their own beside them, sized for the
# two pins. It hangs on the nearest net of the SRAM's own tree (never one
# behind a clock gate) that arrives early enough, and delay cells go in ahead
# of it until the pins arrive with the mean of the registers. The gated
# branches make up most of the tree, so the ungated nets near the SRAMs
# arrive early.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc net_arrival {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return [get_property [get_ports [$net getName]] arrival_max_rise]
  }
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [ord::dbu_to_microns $best]
}

# Where a delay cell goes on a tree net: beside its driver, or beside the
# SRAM pins on a net that a port drives
proc tree_point {net x y} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return [list $x $y]
  }
  return [[$driver getInst] getLocation]
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Where the chip's clock offset is given (cts_insertion_target, the mean
# arrival at the registers of clk at this stage in the released layout),
# delay cells go in between the clock port and the tree's root buffer until
# the mean comes within half a cell's delay of it.
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

if {$cts_insertion_target > 0} {
  set root [$block findInst $cts_root_name]
  if {$root eq "NULL"} {
    error "no root buffer $cts_root_name"
  }
  set root_input [$root findITerm A]
  lassign [$root getLocation] root_x root_y
  set delay_master [$db findMaster $cts_insertion_cell]
  set arrival [register_mean]
  set start $arrival

  # A smaller root buffer may come nearer than a delay cell.
  set root_master [[$root getMaster] getName]
  set root_best [list $root_master [expr {abs($arrival - $cts_insertion_target)}]]
  foreach master_name $cts_insertion_sizes {
    $root swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set error [expr {abs([register_mean] - $cts_insertion_target)}]
    if {[info exists ::env(CTS_BRANCH_TRACE)]} {
      puts [format "  root buffer %s: mean %.1f ps" $master_name [register_mean]]
    }
    if {$error < [lindex $root_best 1]} {
      set root_best [list $master_name $error]
    }
  }
  $root swapMaster [$db findMaster $root_master]
  estimate_parasitics -placement
  set port_net [$root_input getNet]

  set cells 0
  set chain {}
  set step 0.0
  while {$arrival < $cts_insertion_target - $step / 2.0 && $cells < $sram_clock_chain_max} {
    set previous $arrival
    set cell [odb::dbInst_create $block $delay_master "clock_root_delay_$cells"]
    set cell_net [odb::dbNet_create $block "clock_root_$cells"]
    lappend chain $cell $cell_net
    $cell_net setSigType CLOCK
    set above [$root_input getNet]
    $root_input disconnect
    [$cell findITerm A] connect $above
    [$cell findITerm Y] connect $cell_net
    $root_input connect $cell_net
    place_beside $cell $root_x $root_y
    incr cells
    estimate_parasitics -placement
    set arrival [register_mean]
    set step [expr {$arrival - $previous}]
  }
  # The last cell takes the size that brings the mean nearest the target.
  if {$cells > 0} {
    set best_master [$delay_master getName]
    set best_error [expr {abs($arrival - $cts_insertion_target)}]
    foreach master_name $cts_insertion_sizes {
      $cell swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set error [expr {abs([register_mean] - $cts_insertion_target)}]
      if {$error < $best_error} {
        set best_master $master_name
        set best_error $error
      }
    }
    $cell swapMaster [$db findMaster $best_master]
    estimate_parasitics -placement
    set arrival [register_mean]
  }
  if {[lindex $root_best 1] < abs($arrival - $cts_insertion_target)} {
    $root_input disconnect
    $root_input connect $port_net
    foreach {cell cell_net} $chain {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
    }
    set cells 0
    $root swapMaster [$db findMaster [lindex $root_best 0]]
    estimate_parasitics -placement
    set arrival [register_mean]
  }
  puts [format "CTS: mean arrival at the registers of clk from %.1f to %.1f ps with %d delay cells at the root, root buffer %s, target %.1f ps" \
    $start $arrival $cells [[$root getMaster] getName] $cts_insertion_target]
}

array unset tree_nets
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend tree_nets([tree_root $net]) $net
  }
}

# Mean arrival at the registers of clk, the clock of every SRAM
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set target [expr {$total / $count}]
puts [format "CTS: mean arrival at %d registers of clk %.1f ps" $count $target]

set leaf_master  [$db findMaster $sram_clock_buffer]
set delay_master [$db findMaster $sram_clock_delay_cell]
set wire_master  [$db findMaster $sram_clock_wire_cell]
set index 0
foreach entry $srams {
  lassign $entry sram net_name
  if {![info exists tree_nets($net_name)]} {
    error "no clock tree on net $net_name for [$sram getName]"
  }

  # Beside the clock pins, outside the halo on the pin side
  set pin_box [[$sram findITerm [lindex $sram_clock_pins 0]] getBBox]
  set sram_box [$sram getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set pin_x [expr {[$sram_box xMax] + [ord::microns_to_dbu $sram_halo]}]
  } else {
    set pin_x [expr {[$sram_box xMin] - [ord::microns_to_dbu $sram_halo] - [$leaf_master getWidth]}]
  }

  set parent ""
  set best 0.0
  foreach net $tree_nets($net_name) {
    if {[net_arrival $net] > $target - $sram_clock_delay} {
      continue
    }
    set distance [net_distance $net $pin_x $pin_y]
    if {$parent eq "" || $distance < $best} {
      set parent $net
      set best $distance
    }
  }

  set leaf [odb::dbInst_create $block $leaf_master "sram_clock_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach pin $sram_clock_pins {
    [$sram findITerm $pin] connect $leaf_net
  }
  place_beside $leaf $pin_x $pin_y

  # Delay cells ahead of the leaf until the pins come within half a cell's
  # delay of the mean. Only the first pin is timed: both share the leaf net.
  # The delay cells stand beside the driver of the tree net, and the last of
  # them drives the wire to the leaf. The tree net then carries one small
  # input and no long wire, which would delay every register behind it (a
  # lane's clock gate among them). So there is always one delay cell.
  set sram_pin [get_pins "[$sram getName]/[lindex $sram_clock_pins 0]"]
  set first $leaf
  set cells 0
  set step 0.0
  while 1 {
    if {$cells > 0} {
      estimate_parasitics -placement
      set arrival [get_property $sram_pin arrival_max_rise]
    }
    if {$cells > 1} {
      set step [expr {$arrival - $previous}]
    }
    # Pins that come late with one delay cell move one level up the tree.
    set driver [driver_iterm $parent]
    if {$cells == 1 && $arrival > $target + $sram_clock_tolerance && $driver ne ""
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      [$first findITerm A] disconnect
      [$first findITerm A] connect $parent
      place_beside $first {*}[tree_point $parent $pin_x $pin_y]
      continue
    }
    if {$cells > 0 && ($arrival >= $target - $step / 2.0 || $cells >= $sram_clock_chain_max)} {
      break
    }
    if {$cells > 0} {
      set previous $arrival
    }
    set master [expr {$cells == 0 ? $wire_master : $delay_master}]
    set cell [odb::dbInst_create $block $master "sram_clock_delay_${index}_$cells"]
    set cell_net [odb::dbNet_create $block "sram_clock_${index}_$cells"]
    $cell_net setSigType CLOCK
    if {$first ne $leaf} {
      [$first findITerm A] disconnect
    }
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $cell_net
    [$first findITerm A] connect $cell_net
    place_beside $cell {*}[tree_point $parent $pin_x $pin_y]
    set first $cell
    incr cells
  }
  puts [format "CTS: %s on %s with %d delay cells, pins at %.1f ps, mean %.1f ps, beside %s" \
    [$leaf getName] [$parent getName] $cells $arrival $target [$sram getName]]
  incr index
}

# ----------------------------------------------------------------------------
# SRAM port gates
# ----------------------------------------------------------------------------
# Each gate hangs on the nearest tree net of its clock that arrives early
# enough, through a wire cell beside the net's driver, and drives its pin
# through a leaf buffer of its own. Delay cells go in between the gate and
# the leaf, beside the gate, until the pin comes within half a cell's delay
# of the mean, so that they switch only when the port is used. A pin that
# comes later than the tolerance with no delay cell moves its gate one level
# up the tree.
set gate_leaf_master [$db findMaster $sram_gate_leaf]
foreach entry $port_gates {
  lassign $entry sram pin gate net_name
  if {![info exists tree_nets($net_name)]} {
    error "no clock tree on net $net_name for [$gate getName]"
  }
  lassign [$gate getLocation] gate_x gate_y

  set parent ""
  set best 0.0
  foreach net $tree_nets($net_name) {
    if {[net_arrival $net] > $target - $sram_gate_delay} {
      continue
    }
    set distance [net_distance $net $gate_x $gate_y]
    if {$parent eq "" || $distance < $best} {
      set parent $net
      set best $distance
    }
  }
  if {$parent eq ""} {
    error "no net of $net_name arrives $sram_gate_delay ps before the mean for [$gate getName]"
  }

  set wire [odb::dbInst_create $block $wire_master "sram_gate_wire_$index"]
  set wire_net [odb::dbNet_create $block "sram_gate_clock_$index"]
  $wire_net setSigType CLOCK
  [$wire findITerm A] connect $parent
  [$wire findITerm Y] connect $wire_net
  [$gate findITerm CLK] connect $wire_net
  place_beside $wire {*}[tree_point $parent $gate_x $gate_y]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK

  set pin_iterm [$sram findITerm $pin]
  set leaf [odb::dbInst_create $block $gate_leaf_master "sram_gate_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "sram_gate_pin_$index"]
  $leaf_net setSigType CLOCK
  set gate_net [$pin_iterm getNet]
  $pin_iterm disconnect
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm Y] connect $leaf_net
  $pin_iterm connect $leaf_net
  place_beside $leaf $gate_x $gate_y

  set sram_pin [get_pins "[$sram getName]/$pin"]
  set leaf_input [$leaf findITerm A]
  set cells 0
  set step 0.0
  while 1 {
    estimate_parasitics -placement
    set arrival [get_property $sram_pin arrival_max_rise]
    if {$cells > 0} {
      set step [expr {$arrival - $previous}]
    }
    set driver [driver_iterm $parent]
    if {$cells == 0 && $arrival > $target + $sram_clock_tolerance && $driver ne ""
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      [$wire findITerm A] disconnect
      [$wire findITerm A] connect $parent
      place_beside $wire {*}[tree_point $parent $gate_x $gate_y]
      continue
    }
    if {$arrival >= $target - $step / 2.0 || $cells >= $sram_clock_chain_max} {
      break
    }
    set previous $arrival
    set cell [odb::dbInst_create $block $delay_master "sram_gate_delay_${index}_$cells"]
    set cell_net [odb::dbNet_create $block "sram_gate_clock_${index}_$cells"]
    $cell_net setSigType CLOCK
    set above [$leaf_input getNet]
    $leaf_input disconnect
    [$cell findITerm A] connect $above
    [$cell findITerm Y] connect $cell_net
    $leaf_input connect $cell_net
    place_beside $cell $gate_x $gate_y
    incr cells
  }
  puts [format "CTS: %s on %s with %d delay cells below, %s/%s at %.1f ps, gate at %.1f ps, mean %.1f ps" \
    [$gate getName] [$parent getName] $cells [$sram getName] $pin $arrival \
    [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise] $target]
  incr index
}

# ----------------------------------------------------------------------------
# Gated branches hung by arrival
# ----------------------------------------------------------------------------
# The tree builder hangs a clock gate where its own estimate balances it, and
# a small gate's registers then come late. Each gate named in
# cts_branch_offsets is taken off its tree net and hung again, through a
# wire cell beside the new net's driver, on the net and cell that bring the
# mean of its registers nearest the mean of the registers outside these
# branches plus the branch's offset. The offsets come from routed layouts,
# since a gate's branch routes faster or slower than the estimate.
# Where a wire cell may tap a net: beside its driver, or beside one of the
# loads nearest the gate, where the net's wire already runs
proc tap_points {net x y cell} {
  set points [list [tree_point $net $x $y]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $cell} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend loads [list [list $load_x $load_y] [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    }
  }
  foreach load [lrange [lsort -integer -index 1 $loads] 0 [expr {$::cts_branch_taps - 1}]] {
    lappend points [lindex $load 0]
  }
  return $points
}

proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set hung_gates {}
foreach {pattern offset} $cts_branch_offsets {
  set matched 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend hung_gates [list $inst $offset]
      incr matched
    }
  }
  if {!$matched} {
    error "no clock gate matches $pattern"
  }
}

if {[llength $hung_gates]} {
  array unset branch_pins
  foreach entry $hung_gates {
    set gate [lindex $entry 0]
    set branch_pins([$gate getName]) [gate_registers $gate]
    foreach pin $branch_pins([$gate getName]) {
      set in_branch([get_full_name $pin]) 1
    }
  }
  set rest_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]
        && ![info exists in_branch([get_full_name $pin])]} {
      lappend rest_pins $pin
    }
  }

  # A second pass hangs each gate against the mean that the first left.
  set index 0
  foreach entry [concat {*}[lrepeat $cts_branch_passes $hung_gates]] {
    lassign $entry gate offset
    set gate_name [$gate getName]
    set pins $branch_pins($gate_name)
    set clock_iterm [$gate findITerm CLK]
    set clock_pin [get_pins "$gate_name/CLK"]
    set old_net [$clock_iterm getNet]
    set root_name [tree_root $old_net]
    set target [expr {[pins_mean $rest_pins] + $offset}]
    set start [pins_mean $pins]
    set inside [expr {$start - [get_property $clock_pin arrival_max_rise]}]
    set wanted [expr {$target - $inside}]
    lassign [$gate getLocation] gate_x gate_y

    # Nearest tree nets of the gate's own tree that arrive early enough
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match sram_* [$net getName]]
          || [string match clock_branch_* [$net getName]] || [tree_root $net] ne $root_name} {
        continue
      }
      set arrival [net_arrival $net]
      if {$net ne $old_net && ($arrival > $wanted - $cts_branch_cell_delay || $arrival < $wanted - $cts_branch_reach)} {
        continue
      }
      lappend candidates [list $net [net_distance $net $gate_x $gate_y]]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$cts_branch_candidates - 1}]]
    if {[info exists ::env(CTS_BRANCH_TRACE)]} {
      puts [format "  %s: wanted clock arrival %.1f ps, rest %.1f..%.1f, %d candidates" $gate_name $wanted {*}[lrange [pins_range $rest_pins] 0 1] [llength $candidates]]
    }

    # A choice is scored by its error from the target, taken against the
    # other registers as the choice leaves them, plus what it widens their
    # range by, since the gate leaves a net that some of them share. A cell
    # whose wire gives the gate's clock pin more than the slew bound is not
    # taken.
    lassign [pins_range $rest_pins] rest_min rest_max
    set rest_spread [expr {$rest_max - $rest_min}]
    set cell [odb::dbInst_create $block [$db findMaster [lindex $cts_branch_cells 0]] "clock_branch_$index"]
    set cell_net [odb::dbNet_create $block "clock_branch_net_$index"]
    $cell_net setSigType CLOCK
    [$cell findITerm Y] connect $cell_net
    $clock_iterm disconnect
    $clock_iterm connect $cell_net
    set best [list "" "" [expr {abs($start - $target)}]]
    foreach candidate $candidates {
      set net [lindex $candidate 0]
      [$cell findITerm A] disconnect
      estimate_parasitics -placement
      set net_slew [expr {max($cts_branch_max_slew, [load_slew $net])}]
      [$cell findITerm A] connect $net
      foreach {master_name point} [concat {*}[lmap master_name $cts_branch_cells {
          concat {*}[lmap point [tap_points $net $gate_x $gate_y $cell] {list $master_name $point}]}]] {
        $cell swapMaster [$db findMaster $master_name]
        place_beside $cell {*}$point
        estimate_parasitics -placement
        lassign [pins_range $rest_pins] low high rest_mean
        set error [expr {abs([pins_mean $pins] - $rest_mean - $offset) + max(0.0, $high - $low - $rest_spread)}]
        if {[info exists ::env(CTS_BRANCH_TRACE)]} {
          puts [format "  %s %s at %s mean %.1f slew %.1f rest %.1f..%.1f mean %.1f score %.1f" [$net getName] $master_name \
            $point [pins_mean $pins] [pin_slew $clock_pin] $low $high $rest_mean $error]
        }
        if {[pin_slew $clock_pin] > $cts_branch_max_slew || [load_slew $net] > $net_slew} {
          continue
        }
        if {$error < [lindex $best 2]} {
          set best [list $net $master_name $error $point]
        }
      }
    }

    lassign $best net master_name error point
    [$cell findITerm A] disconnect
    if {$net eq ""} {
      $clock_iterm disconnect
      $clock_iterm connect $old_net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      set parent_name [$old_net getName]
    } else {
      [$cell findITerm A] connect $net
      $cell swapMaster [$db findMaster $master_name]
      place_beside $cell {*}$point
      drop_unloaded $old_net
      set parent_name [$net getName]
    }
    estimate_parasitics -placement

    # The buffers that the gate drives take the size that brings the
    # branch nearest its target, for steps finer than a wire cell's.
    set first_stage {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend first_stage $inst
      }
    }
    if {[llength $first_stage]} {
      set stage_master [[[lindex $first_stage 0] getMaster] getName]
      lassign [pins_range $rest_pins] low high rest_mean
      set trim [list $stage_master [expr {abs([pins_mean $pins] - $rest_mean - $offset)}]]
      foreach stage_size $cts_branch_cells {
        foreach inst $first_stage {
          $inst swapMaster [$db findMaster $stage_size]
        }
        estimate_parasitics -placement
        set worst_slew 0.0
        foreach inst $first_stage {
          foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
              set load_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
              set worst_slew [expr {max($worst_slew, [pin_slew $load_pin])}]
            }
          }
        }
        lassign [pins_range $rest_pins] low high rest_mean
        set error [expr {abs([pins_mean $pins] - $rest_mean - $offset)}]
        if {[info exists ::env(CTS_BRANCH_TRACE)]} {
          puts [format "  first stage %s mean %.1f slew %.1f rest mean %.1f score %.1f" $stage_size [pins_mean $pins] $worst_slew $rest_mean $error]
        }
        if {$worst_slew <= $cts_branch_max_slew && $error < [lindex $trim 1]} {
          set trim [list $stage_size $error]
        }
      }
      foreach inst $first_stage {
        $inst swapMaster [$db findMaster [lindex $trim 0]]
      }
      estimate_parasitics -placement
    }
    set registers_x 0
    set registers_y 0
    foreach pin $pins {
      lassign [[$block findInst [get_name [get_property $pin instance]]] getLocation] x y
      set registers_x [expr {$registers_x + $x}]
      set registers_y [expr {$registers_y + $y}]
    }
    set spacing [expr {[ord::dbu_to_microns [expr {abs($registers_x / [llength $pins] - $gate_x) + abs($registers_y / [llength $pins] - $gate_y)}]]}]
    lassign [pins_range $rest_pins] low high rest_mean
    puts [format "CTS: branch %s (%d registers, %.0f um from their centre) on %s through %s, first stage %s, mean %.1f -> %.1f ps, others %.1f ps, offset %+.1f ps" \
      $gate_name [llength $pins] $spacing $parent_name \
      [expr {$net eq "" ? "no cell" : [format "%s at %.1f %.1f um" $master_name {*}[lmap value $point {ord::dbu_to_microns $value}]]}] \
      [expr {[llength $first_stage] ? "[llength $first_stage] x [lindex $trim 0]" : "none"}] \
      $start [pins_mean $pins] $rest_mean [expr {[pins_mean $pins] - $rest_mean}]]
    incr index
  }
  puts [format "CTS: mean arrival at the registers outside the hung branches %.1f ps" [pins_mean $rest_pins]]
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# scan_in has a false path in func and scan_en a case analysis, so the paths
# from the scan ports and the scan_en tree are repaired here, with the scan
# enable free. Setup is then repaired again in func, in case the new hold
# buffers took some.
load_mode shift
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
load_mode func
repair_timing -setup -setup_margin $cts_setup_margin

detailed_placement
check_placement
estimate_parasitics -placement

write_db $build_dir/7_cts.odb
write_def $build_dir/7_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_stage_figures 7_cts {slow fast}

set report $build_dir/7_cts.timing.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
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
