# ============================================================================
# clock_gates.tcl  Registers and arrivals below clock gates
# ============================================================================

# Clock pins of the registers below a gate, through the buffers of its tree
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pins_range {pins} {
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [pin_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]])}]
    }
  }
  return $worst
}
