set platform_dir $::env(FLOW_HOME)/platforms/asap7
set side $::env(HANDOFF_SIDE)
set work $::env(HANDOFF_WORK)
set report [open $work/$side.tsv w]

proc record {set} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $::report "port\t$set\tmax\t$name\t[get_property $port slack_max]"
    puts $::report "port\t$set\tmin\t$name\t[get_property $port slack_min]"
  }
}

# Commands of a written SDC, with continued lines joined.
proc commands {file} {
  set in [open $file]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}

# Two environments: bare, as the model was written, and driven, with the SDC's driver at every input.
set environments {bare driven}

# MODEL
# The model's own cell is wrapped in a top with the same ports, whose clocks are ideal at the pins. The cell
# libraries give the driver, which sits in the wrapper as it would at the top.
if {$side eq "model"} {
  foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
  }
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ilex_epu_top
  foreach environment $environments {
    set_mode model_$environment
    read_sdc $work/model_$environment.sdc
    record model_$environment
  }
  puts $report end
  close $report
  puts "HANDOFF TIMING SESSION END"
  exit
}

# FLAT LAYOUT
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

foreach environment $environments {
  set_mode implementation_$environment
  set ::clock_tree_built 1
  set ::views [expr {$environment eq "bare"}]
  read_sdc $::env(IMPLEMENTATION_SDC)
  record signoff_$environment

  # PATHS THAT THE MODEL LEAVES OUT
  # The views are written without the reset synchronizer's last stage, and the model's arcs between the two
  # asynchronous clocks do not follow the crossings' maximum delays, which ignore the clock tree. Both are
  # taken out here too, so that model and flat time the same paths. The run above keeps them for the report.
  set_disable_timing [get_cells u_reset_sync.stage2*]
  set_false_path -from [get_clocks core_clk] -to [get_clocks fab_clk]
  set_false_path -from [get_clocks fab_clk] -to [get_clocks core_clk]
  record implementation_$environment

  # REFERENCE LATENCY
  # A budget counts from the reference register's clock pin: inputs from its late arrival in setup and its
  # early arrival in hold, outputs the other way round.
  set latency {}
  foreach clock {core_clk fab_clk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    foreach limit {min max} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
      dict set latency $clock $limit [sta::time_sta_ui [$path arrival]]
    }
    puts $report "latency\t$environment\t$clock\t[get_full_name $pin]\t[dict get $latency $clock min]\t[dict get $latency $clock max]"
  }

  # PORT BUDGETS AT THE CLOCK PINS
  # The same budgets, counted from the clock ports instead. The flat layout is timed with them, and so is the
  # model, without the constraints that name its inner cells. The derates stay, as they would at the top: the
  # model's checks hold them already, but its clock-to-output arcs are nominal delays.
  write_sdc -digits 4 $work/implementation_$environment.sdc
  set flat [open $work/flat_$environment.sdc w]
  set model [open $work/model_$environment.sdc w]
  foreach command [commands $work/implementation_$environment.sdc] {
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
    if {[regexp $pattern $command -> kind value clock limit ports]} {
      set early [dict get $latency $clock min]
      set late [dict get $latency $clock max]
      switch $kind$limit {
        inputmax  { set value [expr {$value + $late}] }
        inputmin  { set value [expr {$value + $early}] }
        outputmax { set value [expr {$value - $early}] }
        outputmin { set value [expr {$value - $late}] }
      }
      set command [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $kind $value $clock $limit $ports]
    }
    puts $flat $command
    if {[regexp {get_cells|get_pins|get_lib_cells|^current_design} $command]} continue
    puts $model $command
  }
  close $flat
  close $model

  set_mode flat_$environment
  read_sdc $work/flat_$environment.sdc
  record flat_$environment
}
puts $report end
close $report
puts "HANDOFF TIMING SESSION END"
