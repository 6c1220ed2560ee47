set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report [open $::env(HANDOFF_REPORT) w]

# Worst slacks of the session's constraints, then each port's.
proc record {set} {
  puts $::report "worst\t$set\tmax\t[sta::time_sta_ui [sta::worst_slack_cmd max]]"
  puts $::report "worst\t$set\tmin\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $::report "port\t$set\tmax\t$name\t[get_property $port slack_max]"
    puts $::report "port\t$set\tmin\t$name\t[get_property $port slack_min]"
  }
}

# HAND-OFF VIEWS
# The kit's LEFs come first, as at the top, so that the netlist links to placed masters.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ilex_epu
read_spef $::env(HANDOFF_SPEF)
puts "HANDOFF SDC READ BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF SDC READ END"
record handoff

# IMPLEMENTATION CONSTRAINTS
# A new mode starts without constraints, so the implementation SDC is timed on the same netlist and parasitics.
set_mode implementation
set ::clock_tree_built 1
read_sdc $::env(IMPLEMENTATION_SDC)
foreach clock {core_clk fab_clk} {
  puts $report "reference\t$clock\t[get_full_name [lindex [at_mean_arrival $clock] 3]]"
}
record implementation
puts $report end
close $report
puts "HANDOFF SDC SESSION END"
