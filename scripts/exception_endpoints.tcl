# ============================================================================
# exception_endpoints.tcl  Endpoints that each timing exception of a mode covers
# ============================================================================
# Runs in a session of its own for one mode, and exits 1 when an exception
# covers a tap, fit-loop, SRAM or clock-gate endpoint, or when no report can
# be made.

set design_db  $::env(EXC_DB)
set mode       $::env(EXC_MODE)
set mode_sdc   $::env(EXC_SDC)
set out_file   $::env(EXC_OUT)
set flow_dir   [file join [file dirname [info script]] .. flow]

source [file join $flow_dir settings.tcl]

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

proc finish {} {
  if {$::failures} {
    note "exceptions report: $::failures checks failed"
    close $::report
    exit 1
  }
  note "exceptions report: all checks passed"
  close $::report
  exit 0
}

# ----------------------------------------------------------------------------
# Protected classes
# ----------------------------------------------------------------------------
# Tap pin registers and ports, the loop registers of the regression sums, the
# roughness sum, the phase unwrapping and the loop filter, and the SRAMs with
# the registers that their read data reaches. Only data pins count: the SI
# and SE pins of every register carry scan_in and scan_en paths alone.
set tap_pattern      {^(u_tap\.|tap_)}
set fit_loop_pattern {^u_fit\.(u_rsum\.(gen_sum\[[0-9]+\]\.(sum_row|carry_row|result|pending|carry_in)|rough_(sum|carry|result|pending|carry_in)|gen_loop\[[0-9]+\]\.|f_carry)|u_loop\.(word|sum_row|carry_row))}
set scan_roles       {{scan in} {scan enable}}

# ----------------------------------------------------------------------------
# Exceptions as the mode reads them
# ----------------------------------------------------------------------------
# While the constraints are read, the exception commands only record their
# arguments and their place, so that every path they name can be found
# first. They are set afterwards in the order read.
set exceptions {}

proc source_line {file text} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set first [string trim [lindex [split $text \n] 0]]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq $first} {
      return [expr {$index + 1}]
    }
  }
  error "cannot find '$first' in $file"
}

proc record_exception {command arguments} {
  set caller [info frame -2]
  if {[dict exists $caller file]} {
    set place "[file tail [dict get $caller file]]:[dict get $caller line]"
  } else {
    set place "[file tail [info script]]:[source_line [info script] [dict get $caller cmd]]"
  }
  lappend ::exceptions [list $command $place $arguments]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::sdc_$command
  proc ::$command {args} "record_exception $command \$args"
}
rename ::set_clock_groups ::sdc_set_clock_groups
proc ::set_clock_groups {args} {
  error "set_clock_groups is not analysed by this report"
}

set sdc_file         $mode_sdc
set clock_tree_built 1
if {[catch {load_stage $design_db} message]} {
  fail "cannot load $design_db with $mode_sdc: $message"
  finish
}
note "exceptions report: mode $mode, database $design_db, constraints $mode_sdc"
if {![llength $exceptions]} {
  fail "no timing exception found in $mode_sdc"
  finish
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The endpoint pins of the paths that a query of the timer finds, by name
proc endpoints_of {args} {
  set pins [dict create]
  foreach path_end [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}

proc instance_of {name} {
  regsub {/[^/]*$} $name {} instance
  return $instance
}

proc role_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property [$pin instance] ref_name] eq $::sram_master} {
    return "SRAM input"
  }
  switch -- [get_property $pin lib_pin_name] {
    D       { return data }
    SI      { return "scan in" }
    SE      { return "scan enable" }
    ENA     { return "gate enable" }
    default { return "pin [get_property $pin lib_pin_name]" }
  }
}

# Top-level instance, or the port's bus
proc prefix_of {name role} {
  if {$role eq "port"} {
    regsub {\[[0-9]+\]$} $name {} bus
    return $bus
  }
  set instance [instance_of $name]
  set head [lindex [split $instance .] 0]
  if {$head eq $instance} {
    regsub {_.*$} $instance {} head
  }
  return [expr {$head eq "" ? "top level" : $head}]
}

# Registers that the tap inputs and the SRAM read data reach, by instance,
# found before any exception is set
proc registers_from {sources} {
  set registers [dict create]
  foreach name [dict keys [endpoints_of -from $sources -path_delay min_max -unconstrained]] {
    dict set registers [instance_of $name] 1
  }
  return $registers
}

set tap_inputs     [get_ports -filter "direction == input" tap_*]
set sram_outputs   [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set tap_registers  [registers_from $tap_inputs]
set sram_registers [registers_from $sram_outputs]

set fit_loop_registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $fit_loop_pattern [string map {\\ {}} [$inst getName]]]} {
    incr fit_loop_registers
  }
}

proc protected_class {name role} {
  if {$role in $::scan_roles} {
    return ""
  }
  set instance [instance_of $name]
  if {[regexp $::tap_pattern $name] || [dict exists $::tap_registers $instance]} {
    return tap
  }
  if {[regexp $::fit_loop_pattern $name]} {
    return "fit loop"
  }
  if {$role eq "SRAM input" || [dict exists $::sram_registers $instance]} {
    return SRAM
  }
  if {$role eq "gate enable"} {
    return "clock gate"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Exception queries
# ----------------------------------------------------------------------------
# Object handles back to the names that the constraints gave
proc object_names {value} {
  set names {}
  foreach item $value {
    if {[catch {get_full_name $item} name] && [catch {get_name $item} name]} {
      set name $item
    }
    lappend names $name
  }
  set names [lsort -dictionary $names]
  return [expr {[llength $names] > 1 ? "{[join $names]}" : [lindex $names 0]}]
}

# The filters and path side of one exception, for find_timing_paths
proc exception_query {command arguments} {
  set filters {}
  set side    ""
  set edge    ""
  set text    $command
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
      -through - -rise_through - -fall_through {
        set value [lindex $arguments [incr index]]
        lappend filters $word $value
        append text " $word [object_names $value]"
      }
      -setup { set side max; append text " $word" }
      -hold  { set side min; append text " $word" }
      -rise  { set edge _rise; append text " $word" }
      -fall  { set edge _fall; append text " $word" }
      -ignore_clock_latency - -reset_path - -start - -end { append text " $word" }
      -comment { incr index }
      default {
        if {[string match -* $word]} {
          error "option $word of $command is not analysed by this report"
        }
        append text " $word"
      }
    }
  }
  switch -- $command {
    set_max_delay  { set side max }
    set_min_delay  { set side min }
    default        { if {$side eq ""} { set side min_max } }
  }
  if {$side eq "min_max" && $edge ne ""} {
    error "$command with $edge on both sides is not analysed by this report"
  }
  return [list $filters $side$edge $text]
}

set covered_total 0
array unset covered
array unset scan_pins_protected
set index 0
foreach exception $exceptions {
  lassign $exception command place arguments
  incr index
  if {[catch {exception_query $command $arguments} query]} {
    fail "exception $index at $place: $query"
    continue
  }
  lassign $query filters side text
  set endpoints [endpoints_of {*}$filters -path_delay $side -unconstrained]

  note ""
  note "exception $index  $place  $text"
  note [format "  paths %s, %d endpoints" $side [dict size $endpoints]]
  array unset classes
  set hits {}
  foreach name [dict keys $endpoints] {
    set role [role_of [dict get $endpoints $name]]
    incr classes([list $role [prefix_of $name $role]])
    set covered($name) 1
    set class [protected_class $name $role]
    if {$class ne ""} {
      lappend hits [format "  %-8s  %s" $class $name]
    } elseif {$role in $scan_roles && [protected_class $name data] ne ""} {
      set scan_pins_protected($name) 1
    }
  }
  foreach key [lsort [array names classes]] {
    note [format "  %6d  %-12s %s" $classes($key) [lindex $key 0] [lindex $key 1]]
  }
  if {[llength $hits]} {
    fail "exception $index at $place covers [llength $hits] tap, fit-loop, SRAM or clock-gate endpoints"
    foreach line [lrange [lsort $hits] 0 19] {
      note $line
    }
  }
  incr covered_total [dict size $endpoints]
}

# ----------------------------------------------------------------------------
# Timed endpoints
# ----------------------------------------------------------------------------
foreach exception $exceptions {
  lassign $exception command place arguments
  if {[catch {sdc_$command {*}$arguments} message]} {
    fail "exception at $place cannot be set again: $message"
  }
}
set timed [dict size [endpoints_of -path_delay min_max]]
if {!$timed} {
  fail "no timed endpoint in mode $mode"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
note ""
set gate_enables [llength [get_pins -hierarchical -filter "lib_pin_name == ENA" *]]
set protected_sizes [list tap [dict size $tap_registers] "fit loop" $fit_loop_registers SRAM [dict size $sram_registers] \
  "clock gate" $gate_enables]
note [format "protected: tap %d, fit loop %d, SRAM %d registers (behind the tap inputs, in the loops, behind the read data), %d clock gate enables" \
  {*}[dict values $protected_sizes]]
foreach {class size} $protected_sizes {
  if {!$size} {
    fail "protected: no $class registers found, so the check cannot run"
  }
}
note "timed endpoints: $timed in mode $mode"
note "exceptions: [llength $exceptions], covering $covered_total endpoints ([array size covered] distinct)"
note "scan pins of protected registers covered: [array size scan_pins_protected] (scan_in and scan_en paths)"
if {!$failures} {
  note "PASS protected: no tap, fit-loop, SRAM or clock-gate endpoint among them"
}
finish
