lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The list comes from the make include in this folder: slow corner, LVT first for the units, macros last.
read_liberty {*}$::env(LIBERTY_SS)

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef
flow_source $platform_dir/setRC.tcl

# Port budgets count from the registers' mean clock arrival, so the depth of the clock tree must not be charged at the ports.
set_layout_estimate -figures {latency 0}

# CELLS
# The platform's own bars, plus every flop without a scan twin. Scan insertion swaps DFFHQN for SDFH after the floorplan,
# so plain flops stay DFFHQNx1 to x3. DFFASRHQNx1 remains for the reset synchronizer alone.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

set_thread_count 4

# DESIGN
# Modules that the file list leaves out are found in the folders of the listed files, as sign-off reads them.
set library_options {}
foreach folder [lsort -unique [lmap file $rtl_files {file dirname $file}]] {
  lappend library_options -library_dir $folder
}
read_rtl -top ilex_epu -parameter LANES=$lanes {*}$library_options {*}$rtl_files
set_keep_hierarchy -all -across

# Registers keep their names, polarity and count so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_L

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir/reports
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/ilex_epu.v

# REPORTS
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells_by_module.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 > $out_dir/reports/worst_paths.txt
report_memories > $out_dir/reports/memories.txt
report_self_check > $out_dir/reports/self_check.txt

# CELLS BY INSTANCE
# Counted by the first level of each flat name, so every unit includes its SRAM wrappers and clock gates.
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] < 0 ? "ilex_epu" : [lindex [split $name /] 0]}]
  dict incr counts $unit
}
set summary [open $out_dir/reports/cells_by_instance.txt w]
foreach unit [lsort [dict keys $counts]] {
  puts $summary [format "%-24s %8d" $unit [dict get $counts $unit]]
}
close $summary

# VT AND FLOP CHECKS
# Fail the run on a Vt mix over the SLVT cap or on an asynchronous flop outside the reset synchronizer.
set total 0
set slvt 0
set stray_async {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match DFFASRHQN* $master] && ![string match {u_reset_sync[./]*} [get_full_name $cell]]} {
    lappend stray_async [get_full_name $cell]
  }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
set summary [open $out_dir/reports/vt_share.txt w]
puts $summary [format "cells %d slvt %d share %.1f%%" $total $slvt $share]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share $total]

set failed 0
if {$share > 25.0} {
  puts "ERROR: SLVT share [format %.1f $share]% is over the 25% cap"
  set failed 1
}
if {[llength $stray_async]} {
  puts "ERROR: [llength $stray_async] asynchronous flops outside the reset synchronizer: [lrange $stray_async 0 9]"
  set failed 1
}
exit $failed
