# ============================================================================
# eco1.tcl  ECO 1 in metal and vias on the 1.1 database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(FLOW_HOOKS)
source [file join [file dirname [info script]] eco1_cells.tcl]

set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

set ::clock_tree_built 1
load_stage $build_dir/final.odb {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]

set report_file $eco_dir/eco1.rpt
set report [open $report_file w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# State of the 1.1 database
# ----------------------------------------------------------------------------
# Every cell's master and place, to show that none moved, and every net's
# pins, to find the nets that the fix touches
array set before_inst {}
array set before_net {}
foreach inst [$block getInsts] {
  set before_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set before_net([$net getName]) [net_pins $net]
}
note "ECO 1: [array size before_inst] cells and [array size before_net] nets in [file tail $build_dir]/final.odb"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the fix
# ----------------------------------------------------------------------------
array set nets {}
foreach {name place} $eco_signals {
  lassign $place inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO 1: no cell $inst_name for signal $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO 1: $inst_name/$pin has no net"
  }
  set nets($name) $net
  note [format "ECO 1: signal %-14s net %-10s on %s/%s" $name [$net getName] $inst_name $pin]
}

proc fix_net {name} {
  if {![info exists ::nets($name)]} {
    set ::nets($name) [odb::dbNet_create $::block "eco1_$name"]
  }
  return $::nets($name)
}

# The value nets of the flops take the names of their registers, which the
# synthesized patched netlist must hold
set reference_file [open $::env(ECO_REFERENCE)]
set reference [read $reference_file]
close $reference_file
foreach {name master_name pins} $eco_cells {
  if {![dict exists $eco_registers $name]} {
    continue
  }
  set register [dict get $eco_registers $name]
  if {[string first "\\$register\$" $reference] < 0} {
    error "ECO 1: register $register is not in $::env(ECO_REFERENCE)"
  }
  set value [dict get $pins QN]
  set nets($value) [odb::dbNet_create $block $register]
  note "ECO 1: register $register on the QN net of $name"
}
unset reference

# ----------------------------------------------------------------------------
# Merge into the solver
# ----------------------------------------------------------------------------
# The cells in the fan-in of a register's D pin, up to the registers
proc fanin_cells {inst_name} {
  set cone {}
  set queue [list [[$::block findInst $inst_name] findITerm D]]
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential] || [$cell getName] in $cone} {
        continue
      }
      lappend cone [$cell getName]
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return $cone
}

set source_net $nets($eco_merge_from)
set source_pin [lindex [dict get $eco_signals $eco_merge_from] 0]
set loop_cells [fanin_cells $source_pin]
set merged {}
foreach iterm [$source_net getITerms] {
  set cell [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$cell getName] in $loop_cells} {
    continue
  }
  lappend merged $iterm
}
if {![llength $merged]} {
  error "ECO 1: no load of $eco_merge_from outside its own register's fan-in"
}
set target_net [fix_net $eco_merge_to]
foreach iterm $merged {
  set cell [$iterm getInst]
  set pin "[$cell getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $target_net
  note "ECO 1: merge, $pin ([[$cell getMaster] getName]) moves from $eco_merge_from to $eco_merge_to"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while its inputs sit on its cluster's tie nets and its
# output is open. Flops are taken only from clusters on the core clock.
array set cluster_clock {}
set spare_report [open $build_dir/spares.rpt r]
gets $spare_report
while {[gets $spare_report line] >= 0} {
  if {[llength $line] >= 2} {
    set cluster_clock([lindex $line 0]) [lindex $line 2]
  }
}
close $spare_report

proc cluster_of {inst} {
  if {![regexp "^(${::spare_prefix}_\\d+)_" [$inst getName] -> cluster]} {
    error "ECO 1: [$inst getName] is not a spare cell"
  }
  return $cluster
}

proc is_free {inst} {
  set cluster [cluster_of $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "${cluster}_*" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}_*" $name] || [string match "*_tie_*" $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] && $cluster_clock([cluster_of $inst]) ne $spare_clock} {
    continue
  }
  if {[is_free $inst]} {
    lappend spares $inst
  }
}
note "ECO 1: [llength $spares] free spare cells found"

# The known place of a net is the mean of its cells' centres
proc net_place {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc pin_net {inst pin name} {
  set cluster [cluster_of $inst]
  switch -- $name {
    HIGH    { set net [$::block findNet ${cluster}_high] }
    LOW     { set net [$::block findNet ${cluster}_low] }
    default { return [fix_net $name] }
  }
  if {$net eq "NULL"} {
    error "ECO 1: no tie net $name in $cluster"
  }
  return $net
}

# The tie nets are dont_touch, so a pin leaves or joins one with the net
# released for that moment
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set used {}
array set cell_of {}
foreach {name master_name pins} $eco_cells {
  set anchors {}
  foreach {pin net_name} $pins {
    if {$net_name in {HIGH LOW}} {
      continue
    }
    set place [net_place [fix_net $net_name]]
    if {$place ne ""} {
      lappend anchors $place
    }
  }
  if {![llength $anchors]} {
    error "ECO 1: cell $name has no placed net to steer its choice"
  }
  set best ""
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $master_name || $inst in $used} {
      continue
    }
    lassign [center $inst] x y
    set cost 0.0
    foreach anchor $anchors {
      set cost [expr {$cost + abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO 1: no free $master_name left for $name"
  }
  lappend used $best
  set cell_of($name) $best
  $best setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO 1: $master_name has no pin $pin"
    }
    release $iterm
    attach $iterm [pin_net $best $pin $net_name]
  }
  if {![[$best getMaster] isSequential]} {
    $best setDoNotTouch 1
  }
  note [format "ECO 1: %-15s %-20s %-22s at %6.2f %6.2f, %5.1f um to its nets" \
    $name $master_name [$best getName] {*}[center $best] $best_cost]
}

# Every input of a used spare is driven, and no new net is left without a
# driver or a load
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      error "ECO 1: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach name [array names nets] {
  set drivers 0
  set loads 0
  foreach iterm [$nets($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || !$loads} {
    error "ECO 1: net $name has $drivers drivers and $loads loads"
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each used spare flop joins the chain of the nearest scan flop of the core
# clock, just ahead of it, and takes that flop's scan enable.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL" || [string match "${spare_prefix}_*" [$inst getName]]} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $spare_clock} {
    lappend scan_flops $inst
  }
}

set stitched {}
foreach {name master_name pins} $eco_cells {
  set spare $cell_of($name)
  if {![[$spare getMaster] isSequential]} {
    continue
  }
  lassign [center $spare] x y
  set next ""
  foreach inst $scan_flops {
    lassign [center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $inst
      set next_distance $distance
    }
  }
  set next_si [$next findITerm SI]
  set chain_net [$next_si getNet]
  set enable_net [[$next findITerm SE] getNet]
  $next_si disconnect
  foreach pin {SI SE} net [list $chain_net $enable_net] {
    set iterm [$spare findITerm $pin]
    release $iterm
    $iterm connect $net
  }
  $next_si connect [[$spare findITerm QN] getNet]
  lappend stitched [list $name $spare $next]
  note [format "ECO 1: scan, %-8s %s joins ahead of %s (%.1f um), SE on %s" \
    $name [$spare getName] [$next getName] $next_distance [$enable_net getName]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Nets whose pins changed since the last snapshot lose their wires, and the
# router takes them again. No cell may have moved, changed or gone since
# the 1.1 database.
proc snapshot_nets {} {
  array unset ::routed_net
  foreach net [$::block getNets] {
    set ::routed_net([$net getName]) [net_pins $net]
  }
}

proc route_changes {label} {
  set touched {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![info exists ::routed_net($name)] || [net_pins $net] ne $::routed_net($name)} {
      lappend touched $net
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "ECO 1: $label, [llength $touched] nets touched and unrouted"

  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::before_inst($name)] ||
        $::before_inst($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  if {$changed || [llength [$::block getInsts]] != [array size ::before_inst]} {
    error "ECO 1: $changed cells added, moved or changed"
  }

  global_route -end_incremental
  detailed_route -output_drc $::eco_dir/eco1.drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set opens [hook_count_opens]
  set antennas [check_antennas -report_file $::eco_dir/eco1.antenna.rpt]
  note "ECO 1: $label, routed with $violations router violations, $opens wiring faults, $antennas antenna violations"
  if {$violations || $opens || $antennas} {
    error "ECO 1: $label left router violations, wiring faults or antenna violations"
  }
}

# Extracted as the sign-off extracts, both corners from the one RC set
define_process_corner -ext_model_index 0 X

proc extract_routed {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::eco_dir/eco1.spef
  read_spef $::eco_dir/eco1.spef
  load_mode func
}

array set routed_net [array get before_net]
route_changes "spare cells"
extract_routed

# ----------------------------------------------------------------------------
# Hold of the scan links
# ----------------------------------------------------------------------------
# A spare flop sits on an ungated leaf of the tree, and the flop that follows
# it in the chain often on a gated one, whose clock comes later. A link
# whose hold at the fast corner is under the flow's hold margin gets the
# nearest free spare buffer, and the touched nets are routed again.
proc link_hold {pin} {
  set worst ""
  foreach mode {func shift} {
    load_mode $mode
    set paths [find_timing_paths -to [get_pins $pin] -corner fast -path_delay min]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  load_mode func
  if {$worst eq ""} {
    error "ECO 1: no hold path to $pin"
  }
  return $worst
}

snapshot_nets
global_route -start_incremental
set buffered 0
foreach entry $stitched {
  lassign $entry name spare next
  set pin "[$next getName]/SI"
  set slack [link_hold $pin]
  if {$slack >= $hold_margin} {
    note [format "ECO 1: scan, %-8s link to %s holds %.1f ps at the fast corner" $name $pin $slack]
    continue
  }
  lassign [center $next] x y
  set buffer ""
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $eco_hold_buffer || $inst in $used} {
      continue
    }
    lassign [center $inst] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$buffer eq "" || $distance < $buffer_distance} {
      set buffer $inst
      set buffer_distance $distance
    }
  }
  if {$buffer eq ""} {
    error "ECO 1: no free $eco_hold_buffer for the scan link of $name"
  }
  lappend used $buffer
  $buffer setDoNotTouch 0
  set link_net [[$next findITerm SI] getNet]
  set held_net [odb::dbNet_create $block "eco1_${name}_scan"]
  set nets(${name}_scan) $held_net
  [$next findITerm SI] disconnect
  release [$buffer findITerm A]
  attach [$buffer findITerm A] $link_net
  [$buffer findITerm Y] connect $held_net
  [$next findITerm SI] connect $held_net
  $buffer setDoNotTouch 1
  incr buffered
  note [format "ECO 1: scan, %-8s link to %s holds %.1f ps at the fast corner, %s (%.1f um) put in it" \
    $name $pin $slack [$buffer getName] $buffer_distance]
}
if {$buffered} {
  route_changes "scan link buffers"
  extract_routed
} else {
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $eco_dir/final.v

set used_file [open $eco_dir/used_spares.txt w]
foreach inst [lsort [lmap inst $used {$inst getName}]] {
  puts $used_file $inst
}
close $used_file

# Chains from each scan_in to the last flop before its scan_out gate. A
# link can pass buffers and inverter pairs that repairs put on the QN net.
proc link_flop {net inverters} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set flop [link_flop [[$cell findITerm Y] getNet] $inverters]
    } elseif {[regexp {^INV} $master] && $inverters > 0} {
      set flop [link_flop [[$cell findITerm Y] getNet] [expr {$inverters - 1}]]
    } else {
      continue
    }
    if {$flop ne ""} {
      return $flop
    }
  }
  return ""
}

proc chain_flops {index} {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {[set next [link_flop $net 2]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set chains [open $eco_dir/scan_chains.rpt w]
puts $chains [format "%-5s %-10s %6s  %-40s %s" chain clock flops first last]
for {set index 0} {$index < 16} {incr index} {
  set flops [chain_flops $index]
  if {![llength $flops]} {
    error "ECO 1: no flop found on scan chain $index"
  }
  set clock [get_name [lindex [get_property [get_pins "[[lindex $flops 0] getName]/CLK"] clocks] 0]]
  puts $chains [format "%-5d %-10s %6d  %-40s %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  foreach entry $stitched {
    lassign $entry name spare next
    set position [lsearch -exact $flops $spare]
    if {$position >= 0} {
      note [format "ECO 1: scan, %-8s on chain %d at position %d of %d" $name $index [expr {$position + 1}] [llength $flops]]
    }
  }
}
close $chains

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
foreach mode {func shift} {
  load_mode $mode
  foreach corner {slow fast} {
    foreach delay {max min} {
      note [format "ECO 1: %-5s %-4s %-3s worst slack %7.1f ps" $mode $corner $delay [stage_slack $corner $delay]]
    }
  }
  note [format "ECO 1: %-5s %d slew, %d capacitance, %d fanout violations" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
load_mode func

# The new wires, routed delay at the slow corner against the estimate of
# the specification for their Manhattan length
note "ECO 1: new wires at the slow corner, driver to each load"
foreach name [lsort [array names nets]] {
  set net $nets($name)
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [center [$driver getInst]] dx dy
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {$iterm eq $driver || !([string match "${spare_prefix}_*" [$cell getName]] || $iterm in $merged)} {
      continue
    }
    set load_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [center [$iterm getInst]] lx ly
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    set estimate [expr {5.87 + 1.177 * $length + 0.00274 * $length * $length}]
    set routed 0.0
    foreach edge {rise fall} {
      set start [get_property [get_pins $driver_pin] arrival_max_$edge]
      set end [get_property [get_pins $load_pin] arrival_max_$edge]
      set routed [expr {max($routed, $end - $start)}]
    }
    note [format "ECO 1: wire %-15s %-30s %6.1f um, routed %6.1f ps, estimate %6.1f ps" \
      $name $load_pin $length $routed $estimate]
  }
}

close $report

# Paths through the fix, worst setup at the slow corner and hold at the fast
foreach {name master_name pins} $eco_cells {
  set spare $cell_of($name)
  if {[[$spare getMaster] isSequential]} {
    report_checks -to [get_pins [$spare getName]/D] -corner slow -path_delay max -digits 1 >> $report_file
    report_checks -to [get_pins [$spare getName]/D] -corner fast -path_delay min -digits 1 >> $report_file
  }
}
set merge_pin [get_pins "[$cell_of($eco_merge_to) getName]/Y"]
report_checks -through $merge_pin -corner slow -path_delay max -digits 1 >> $report_file
report_checks -through $merge_pin -corner fast -path_delay min -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
