# ============================================================================
# clock_report.tcl  Clock-tree slew, skew and insertion delay
# ============================================================================
# Runs in a session of its own for one corner and one mode, and exits 1 when
# a limit is broken. A routed database is extracted, and a placed one (as
# before routing, with CLOCK_ESTIMATE set) is estimated.

set design_db  $::env(CLOCK_DB)
set mode       $::env(CLOCK_MODE)
set mode_sdc   $::env(CLOCK_SDC)
set corner     $::env(CLOCK_CORNER)
set out_file   $::env(CLOCK_OUT)
set flow_dir   [file join [file dirname [info script]] .. flow]

source [file join $flow_dir settings.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Without a clock-path slew limit in the constraints, the sign-off limit on
# register clock pins at the typical corner applies.
set typical_slew_limit 60.0
set port_skew_limit    30.0
set port_prefixes      {tap_ dly_}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
array set corner_tag {slow SS typical TT fast FF}
if {![info exists corner_tag($corner)]} {
  error "unknown corner $corner"
}
foreach lib_file [concat [corner_libs $corner_tag($corner)] $sram_lib] {
  read_liberty $lib_file
}
read_db $design_db
set ::clock_tree_built 1
read_sdc $mode_sdc
set_resistances
if {[info exists ::env(CLOCK_ESTIMATE)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

set block [ord::get_db_block]
set report [open $out_file w]
set failures 0

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From each clock port through buffers, inverters and clock gates down to the
# clock pins of registers and macros
proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

set tree_pins {}
set sink_pins {}
array unset sink_clock
array unset sink_gate
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set nets [list [list [[$block findBTerm [get_full_name $source]] getNet] ""]]
    set seen {}
    while {[llength $nets]} {
      lassign [lindex $nets 0] net gate
      set nets [lrange $nets 1 end]
      if {$net in $seen} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          lappend tree_pins $name
          continue
        }
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
          lappend sink_pins $name
          set sink_clock($name) $clock_name
          set sink_gate($name) $gate
          continue
        }
        lappend tree_pins $name
        set below [expr {[string match ICG* [$master getName]] ? [$inst getName] : $gate}]
        foreach output [single_output $inst] {
          lappend nets [list [$output getNet] $below]
        }
      }
    }
  }
}
note "clock report: mode $mode, corner $corner, [llength $tree_pins] tree pins, [llength $sink_pins] sink pins"

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------
# The constraints as read are written out, and a set_max_transition with
# -clock_path in them binds every pin of the tree at every corner.
set written [file rootname $out_file].sdc
write_sdc $written
set clock_path_limit ""
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[string match {set_max_transition*-clock_path*} $line]
      && [regexp {\s([0-9]+(?:\.[0-9]*)?)(?:\s|$)} $line -> value]} {
    set clock_path_limit [expr {$clock_path_limit eq "" ? $value : min($clock_path_limit, $value)}]
  }
}
close $handle
file delete $written

if {$clock_path_limit ne ""} {
  set limit $clock_path_limit
  set limited_pins [concat $tree_pins $sink_pins]
  note [format "limit: %.1f ps on every tree pin, from set_max_transition -clock_path" $limit]
} elseif {$corner eq "typical"} {
  set limit $typical_slew_limit
  set limited_pins $sink_pins
  note [format "limit: %.1f ps on register and macro clock pins at the typical corner (no clock-path limit in the constraints)" $limit]
} else {
  set limit ""
  set limited_pins {}
  note "limit: none at this corner (no clock-path limit in the constraints), figures only"
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

array unset slew
foreach name [concat $tree_pins $sink_pins] {
  set slew($name) [pin_slew $name]
}

foreach group {tree sink} {
  set names [set ${group}_pins]
  set worst ""
  foreach name $names {
    if {$worst eq "" || $slew($name) > $slew($worst)} {
      set worst $name
    }
  }
  note [format "slew %-5s %6d pins, worst %6.1f ps at %s" $group [llength $names] $slew($worst) $worst]
}

set over {}
foreach name $limited_pins {
  if {$slew($name) > $limit} {
    lappend over [list $name $slew($name)]
  }
}
set over [lsort -real -decreasing -index 1 $over]
if {$limit ne ""} {
  if {[llength $over]} {
    fail [format "slew: %d pins over %.1f ps" [llength $over] $limit]
    foreach entry [lrange $over 0 19] {
      note [format "     %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  } else {
    note [format "PASS slew: %d pins at most %.1f ps" [llength $limited_pins] $limit]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# The mean is that of the registers, against which the port budgets and the
# macro clock pins are judged.
array unset arrival
array unset clock_sinks
foreach name $sink_pins {
  set arrival($name) [get_property [get_pins $name] arrival_max_rise]
  if {![[[$block findInst [file dirname $name]] getMaster] isBlock]} {
    lappend clock_sinks($sink_clock($name)) $name
  }
}

array unset mean
foreach clock [lsort [array names clock_sinks]] {
  set values {}
  foreach name $clock_sinks($clock) {
    lappend values $arrival($name)
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean($clock) [expr {$total / [llength $values]}]
  note [format "insertion %-9s %6d registers, min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
    $clock [llength $values] [lindex $values 0] $mean($clock) [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Registers by the clock gate above them, or none, against their clock's mean
array unset branch_values
foreach clock [array names clock_sinks] {
  foreach name $clock_sinks($clock) {
    set gate $sink_gate($name)
    set key [list $clock [expr {$gate eq "" ? "(no gate)" : $gate}]]
    lappend branch_values($key) [expr {$arrival($name) - $mean($clock)}]
  }
}
foreach key [lsort [array names branch_values]] {
  lassign $key clock gate
  set values [lsort -real $branch_values($key)]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  note [format "branch    %-9s %-40s %6d registers, min %+6.1f mean %+6.1f max %+6.1f ps from the mean" \
    $clock $gate [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# A register skew limit of clk can be set by corner, for example "slow 20.0",
# in ps, for a layout whose tree is built to it.
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  array set skew_limit $::env(CLOCK_SKEW_LIMIT)
  if {![info exists skew_limit($corner)]} {
    note "register skew: no limit at the $corner corner"
  } elseif {![info exists clock_sinks(clk)]} {
    fail "register skew: no registers on clk"
  } else {
    set values {}
    foreach name $clock_sinks(clk) {
      lappend values $arrival($name)
    }
    set values [lsort -real $values]
    set skew [expr {[lindex $values end] - [lindex $values 0]}]
    set text [format "register skew: clk %.1f ps, limit %.1f ps" $skew $skew_limit($corner)]
    if {$skew > $skew_limit($corner)} {
      fail $text
    } else {
      note "PASS $text"
    }
  }
}

# A speed grade keeps the mean insertion delay of the release whose slot it
# takes, because the chip's clock offset equals that mean. CLOCK_OFFSET gives
# the release's mean of clk by corner, for example "slow 290.2 fast 171.5",
# and CLOCK_OFFSET_TOLERANCE the largest difference, both in ps.
if {[info exists ::env(CLOCK_OFFSET)] && $::env(CLOCK_OFFSET) ne ""} {
  array set offset_mean $::env(CLOCK_OFFSET)
  set offset_tolerance $::env(CLOCK_OFFSET_TOLERANCE)
  if {![info exists offset_mean($corner)]} {
    note "clock offset: no reference at the $corner corner"
  } elseif {![info exists mean(clk)]} {
    fail "clock offset: no registers on clk"
  } else {
    set difference [expr {$mean(clk) - $offset_mean($corner)}]
    set text [format "clock offset: mean insertion of clk %.1f ps, %+.1f ps from the reference %.1f ps, limit %.1f ps" \
      $mean(clk) $difference $offset_mean($corner) $offset_tolerance]
    if {abs($difference) > $offset_tolerance} {
      fail $text
    } else {
      note "PASS $text"
    }
  }
}

# Macro clock pins against the mean of their clock's registers. Each pin's
# own branch is followed back through single-load buffers to the tree net
# that it shares with other sinks, so that the offset splits into the
# branch point's and the branch's own delay.
proc branch_of {pin_name} {
  set inst [$::block findInst [file dirname $pin_name]]
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  set cells 0
  while {1} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ($loads > 1 && $cells > 0)} {
      break
    }
    set gate [$driver getInst]
    set inputs [lsearch -all -inline -not [lmap iterm [$gate getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}}] ""]
    if {[llength $inputs] != 1} {
      break
    }
    incr cells
    set net [[lindex $inputs 0] getNet]
    set branch_pin "[$gate getName]/[[[lindex $inputs 0] getMTerm] getName]"
  }
  if {$cells == 0} {
    return ""
  }
  return [list $branch_pin $cells]
}

set macro_offsets {}
foreach name [lsort $sink_pins] {
  set inst [$block findInst [file dirname $name]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_mean $mean($sink_clock($name))
  set offset [expr {$arrival($name) - $clock_mean}]
  lappend macro_offsets $offset
  note [format "macro     %-56s %6.1f ps, %+6.1f from the mean, slew %5.1f ps" $name \
    $arrival($name) $offset $slew($name)]
  set branch [branch_of $name]
  if {$branch ne ""} {
    lassign $branch branch_pin cells
    set start [get_property [get_pins $branch_pin] arrival_max_rise]
    note [format "          branch of %d cells from %s at %+6.1f ps from the mean, %5.1f ps in the branch" \
      $cells $branch_pin [expr {$start - $clock_mean}] [expr {$arrival($name) - $start}]]
  }
}
if {[llength $macro_offsets]} {
  set macro_offsets [lsort -real $macro_offsets]
  note [format "macro clock pins: %d, %+.1f to %+.1f ps from the mean, spread %.1f ps" [llength $macro_offsets] \
    [lindex $macro_offsets 0] [lindex $macro_offsets end] [expr {[lindex $macro_offsets end] - [lindex $macro_offsets 0]}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers whose data pin is reached from a tap input, or whose output
# reaches a tap or delay-word output, through buffers and inverters alone
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  set outputs [single_output $inst]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return ""
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set matched 0
  foreach prefix $port_prefixes {
    if {[string match $prefix* $port]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set input_port [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input_port && [$iterm isOutputSignal]} {
          continue
        }
        if {!$input_port && ![$iterm isOutputSignal]} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set clock_pin "[$inst getName]/CLK"
          if {[info exists arrival($clock_pin)] && $clock_pin ni $port_registers} {
            lappend port_registers $clock_pin
          }
          continue
        }
        set passing [pass_through $inst]
        if {$passing eq ""} {
          continue
        }
        if {$input_port} {
          lappend next [[lindex $passing 1] getNet]
        } else {
          lappend next [[lindex $passing 0] getNet]
        }
      }
    }
    set nets $next
  }
}

set worst ""
set worst_offset 0.0
foreach name $port_registers {
  set offset [expr {$arrival($name) - $mean($sink_clock($name))}]
  if {$worst eq "" || abs($offset) > abs($worst_offset)} {
    set worst $name
    set worst_offset $offset
  }
}
if {![llength $port_registers]} {
  fail "port registers: none found behind the tap and delay-word ports"
} elseif {abs($worst_offset) > $port_skew_limit} {
  fail [format "port registers: %d, worst %+.1f ps from the mean at %s, limit %.0f ps" \
    [llength $port_registers] $worst_offset $worst $port_skew_limit]
} else {
  note [format "PASS port registers: %d, worst %+.1f ps from the mean at %s, limit %.0f ps" \
    [llength $port_registers] $worst_offset $worst $port_skew_limit]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failures} {
  note "clock report: $failures checks failed"
  close $report
  exit 1
}
note "clock report: all checks passed"
close $report
exit 0
