# ============================================================================
# views.tcl  Hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set step      $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

array set corner_tag {slow SS typical TT fast FF}
if {$step ne "block" && ![info exists corner_tag($step)]} {
  error "unknown view step $step"
}

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================
if {$step eq "block"} {
  foreach lib_file [concat $slow_libs $sram_lib] {
    read_liberty $lib_file
  }
  read_db $build_dir/final.odb

  write_abstract_lef $views_dir/$design_name.lef
  write_verilog -remove_cells [list $tap_master {*}$filler_cells] $views_dir/$design_name.v

  # The constraints of each mode as the timer holds them on this layout, so
  # the port budgets are written against the clock tree as built.
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode [file join [file dirname $sdc_file] ${design_name}_$mode.sdc]
  }
  foreach mode {func shift} {
    write_sdc -mode $mode $views_dir/${design_name}_$mode.sdc
  }
  exit
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================
# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $step
foreach lib_file [concat [corner_libs $corner_tag($corner)] $sram_lib] {
  read_liberty $lib_file
}
read_db $build_dir/final.odb

# The timing model is of the functional mode, made from a run-time copy of
# its constraints without set_driving_cell, because the model would otherwise
# count the driving cell's delay into every arc from an input.
set sdc_copy $views_dir/sdc_$corner
file mkdir $sdc_copy
foreach source_file [glob [file join [file dirname $sdc_file] *.sdc]] {
  set input [open $source_file]
  set output [open [file join $sdc_copy [file tail $source_file]] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    } elseif {[string match {*\\} $line]} {
      error "$source_file: set_driving_cell continues on the next line"
    }
  }
  close $input
  close $output
}

set ::clock_tree_built 1
read_sdc [file join $sdc_copy ${design_name}_func.sdc]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $rc_m8 -capacitance 0
set_layer_rc -layer M9 -resistance $rc_m9 -capacitance 0

# The platform's extraction rules hold one process model, so the SPEF of
# every corner carries the same values and only the libraries differ. The
# model is timed from the SPEF as written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design_name}_$corner.spef
read_spef $views_dir/${design_name}_$corner.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib
