# ============================================================================
# synth.tcl  gatesyn synthesis of fse at the slow corner
# ============================================================================

lassign $argv out_dir lanes file_list sdc_file
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR \[LANES\] \[FILE_LIST\] \[SDC\]"
}
if {$lanes eq ""}     { set lanes 3 }
if {$file_list eq ""} { set file_list rtl/files.f }
if {$sdc_file eq ""}  { set sdc_file constraints/fse_func.sdc }
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_lib $lib_dir/fakeregfile_128x64.lib

# The SRAM view is in ns and pF, so it comes last and the cells set the units.
read_liberty {*}$cell_libs
read_liberty $sram_lib

# Fractional drive sizes stay out as in the platform. DFFHQx4 has no scan twin,
# scan flops come from the layout flow, and nothing needs a latch or an
# asynchronous reset.
set_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4_*  DFFLQx4_*  SDF*
  DFFASRHQNx1_*  DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set fh [open $file_list]
foreach line [split [read $fh] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} { lappend sources $line }
}
close $fh

read_rtl -top fse -parameter LANES=$lanes {*}$sources
set_reset_inputs {rst_n apb_presetn}

# Registers pair by name with the RTL, keep their polarity, and equal or
# constant ones stay, so that the register-by-register checks can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are those of the RTL, kept as written, also one that is always
# enabled. Registers (named with a tag such as $_DFF_P_) have no library cell
# yet and are passed over.
set_clock_gating -off
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_name $cell]]} continue
  if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Build with a late cell derate 5% above the sign-off one, to leave room for
# the wires and repair of the layout, then report at the sign-off derate.
set_timing_derate -late 1.10 -cell_delay
synthesize -effort high -stages $out_dir/stages
set_timing_derate -late 1.05 -cell_delay

write_netlist   $out_dir/fse.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Equivalence job, run from the real parent folder of out_dir
set fh [open [file join [file dirname [info script]] eqcheck fse.yaml]]
set job [read $fh]
close $fh
set quoted [lmap lib [concat $cell_libs [list $sram_lib]] { string cat ' $lib ' }]
set job [string map [list @DIR@ [file tail $out_dir] @LIBS@ [join $quoted ", "]] $job]
set fh [open $out_dir/eqcheck.yaml w]
puts -nonewline $fh $job
close $fh

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                            > $out_dir/results.rpt
report_cell_usage -flat                   > $out_dir/cells.rpt
report_estimate -path_count 4             > $out_dir/estimate.rpt
report_checks -path_count 20              > $out_dir/paths.rpt
report_checks -path_count 500 -format end > $out_dir/endpoints.rpt
report_check_types                        > $out_dir/electrical.rpt

# Threshold voltage share by cell count
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set total 0
dict for {flavour count} $counts { incr total $count }
set fh [open $out_dir/vt_share.rpt w]
dict for {flavour count} $counts {
  puts $fh [format "%-6s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $fh
