# ============================================================================
# trial_groute.tcl  Global-route overflow of a placed trial
# ============================================================================
# Routes a placed database globally with the flow's layers and adjustment,
# and reports the overflow instead of stopping on it, so that floorplans can
# be compared before the clock tree.

source [file join [file dirname [info script]] .. flow settings.tcl]

set design_db $::env(TRIAL_DB)
set out_file  $::env(TRIAL_OUT)

foreach lib_file [concat $slow_libs $sram_lib] {
  read_liberty $lib_file
}
read_db $design_db
set_resistances
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $groute_adjustment

set report_file [file rootname $out_file].congestion.rpt
file delete $report_file
global_route -allow_congestion -congestion_report_file $report_file

set congestion 0
if {[file exists $report_file]} {
  set channel [open $report_file]
  set congestion [regexp -all {violation type} [read $channel]]
  close $channel
}
set channel [open $out_file w]
puts $channel [format "trial global route: %s, %d congested gcell edges" [file tail $design_db] $congestion]
close $channel
