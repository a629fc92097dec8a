# ============================================================================
# path_classes.tcl  Worst slack of each class of paths
# ============================================================================
# Runs in a session of its own for one corner and one mode: setup at the
# slow corner, hold at the fast one. A routed database is extracted, and a
# placed one (with PATHS_ESTIMATE set) is estimated with ideal clocks, as the
# placement stage times it.

set design_db  $::env(PATHS_DB)
set mode       $::env(PATHS_MODE)
set mode_sdc   $::env(PATHS_SDC)
set corner     $::env(PATHS_CORNER)
set out_file   $::env(PATHS_OUT)
set flow_dir   [file join [file dirname [info script]] .. flow]

source [file join $flow_dir settings.tcl]

array set corner_tag {slow SS typical TT fast FF}
array set corner_delay {slow max fast min}
if {![info exists corner_delay($corner)]} {
  error "path classes are timed at the slow or fast corner, not $corner"
}
foreach lib_file [concat [corner_libs $corner_tag($corner)] $sram_lib] {
  read_liberty $lib_file
}
read_db $design_db
if {![info exists ::env(PATHS_ESTIMATE)]} {
  set ::clock_tree_built 1
}
read_sdc $mode_sdc
set_resistances
if {[info exists ::env(PATHS_ESTIMATE)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each class names where its paths start and end: ports, the SRAMs, or the
# registers whose names match a pattern.
set registers [all_registers -edge_triggered]
proc registers_named {pattern} {
  set matched {}
  foreach cell $::registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend matched $cell
    }
  }
  return $matched
}
set srams [get_cells -filter "ref_name == $sram_master" *]

set classes [list \
  "tap inputs"          [list -from [get_ports {tap_valid tap_frame_start tap_xk_* tap_xm_* tap_yk_* tap_ym_*}]] \
  "tap_grp outputs"     [list -to [get_ports tap_grp*]] \
  "dly_ outputs"        [list -to [get_ports dly_*]] \
  "SRAM read"           [list -from $srams] \
  "SRAM write"          [list -to $srams] \
  "separation"          [list -to [registers_named *u_sep.*]] \
  "products"            [list -to [registers_named *u_prod.*]] \
  "accumulation"        [list -to [registers_named *u_accum.*]] \
  "CORDIC"              [list -to [registers_named u_fit.u_cordic.*]] \
  "fit accumulators"    [list -to [registers_named u_fit.u_rsum.*]] \
  "solver"              [list -to [registers_named u_fit.u_solve.*]] \
  "loop filter"         [list -to [registers_named u_fit.u_loop.*]] \
  "APB and registers"   [list -to [concat [registers_named u_apb.*] [registers_named u_regs.*]]] \
  "clock-gate enables"  [list -to [get_pins -hierarchical -filter "lib_pin_name == ENA" *]] \
  "all"                 {}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set delay $corner_delay($corner)
set report [open $out_file w]
puts $report [format "path classes: %s, mode %s, %s corner, %s" \
  [file tail $design_db] $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}]]
puts $report [format "%-20s %9s  %s" class "slack ps" endpoint]
set failures 0
foreach {class options} $classes {
  set empty 0
  foreach {flag objects} $options {
    if {![llength $objects]} {
      set empty 1
    }
  }
  if {$empty} {
    puts $report [format "%-20s %9s  %s" $class - "no start or end point in this design"]
    incr failures
    continue
  }
  set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-20s %9s  %s" $class - "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-20s %9.1f  %s" $class [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
if {$failures} {
  exit 1
}
