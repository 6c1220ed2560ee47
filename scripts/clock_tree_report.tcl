set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] ..]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "CLOCK TREE FAIL $text"
  exit 1
}

# INPUTS
# One corner per session, named by CLOCK_TREE_CORNER.
set corner [env_or CLOCK_TREE_CORNER slow]
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} { fail "corner $corner is none of [dict keys $corners]" }
set pvt [dict get $corners $corner]
set def [env_or CLOCK_TREE_DEF $project/build/layout/final/ilex_epu.def]
set spef [env_or CLOCK_TREE_SPEF $project/build/signoff/ilex_epu/parasitics/$pvt.spef]
set sdc [env_or CLOCK_TREE_SDC $project/constraints/ilex_epu_func.sdc]
set max_insertion [env_or CLOCK_TREE_MAX_INSERTION 300]
set max_skew [env_or CLOCK_TREE_MAX_SKEW 40]
set port_aim [env_or CLOCK_TREE_PORT_AIM 30]
foreach file [list $def $spef $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# LAYOUT
set macros {fakeram_256x128 fakeram_256x64}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macros { read_lef $platform/lef/$macro.lef }
  read_def $def
} error]} { fail "layout did not load: $error" }
set block [ord::get_db_block]

# Liberty only for the flavours that the layout uses.
set flavours {}
set masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict set masters $name 1
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict set flavours $vt 1 }
}
if {![dict size $flavours]} { fail "no standard cell in $def" }
set lib_dir $platform/lib/NLDM
if {[catch {
  foreach vt [dict keys $flavours] {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $family $name $pvt]
    }
  }
  # The macros have a typical view only.
  foreach macro $macros { read_liberty $lib_dir/$macro.lib }
} error]} { fail "Liberty of $pvt did not load: $error" }
puts "corner $corner ($pvt), flavours [dict keys $flavours]"

# Every cell with logic must have its Liberty.
set missing {}
foreach name [dict keys $masters] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![llength [get_lib_cells -quiet */$name]]} { dict set missing $name 1 }
}
if {[dict size $missing]} { fail "no Liberty for [dict keys $missing]" }

# PARASITICS AND CONSTRAINTS
if {[catch { read_spef $spef } error]} { fail "parasitics did not load: $error" }
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } error]} { fail "constraints did not load: $error" }
set_propagated_clock [all_clocks]

# Late arrival of the clock's rising edge at a pin, in ps; empty if the edge does not arrive.
proc rise_arrival {pin clock} {
  set text [with_output_to_variable report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] == 2} { return $late }
  # The pin sees the rising edge inverted.
  if {[regexp {f\s+([-0-9.]+):([-0-9.]+)} [string range $text $at end] -> early late]} { return $late }
  return ""
}

# REGISTERS
# Clock gates drive a clock and are no sinks of the tree; the macros are listed on their own.
set arrivals {}
set clock_of {}
foreach clock {core_clk fab_clk} {
  set unclocked 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set time [rise_arrival $pin $clock]
    if {$time eq ""} { incr unclocked; continue }
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set arrivals $clock $name $time
    dict set clock_of $name $clock
  }
  if {![dict exists $arrivals $clock]} { fail "no register of $clock found" }
  if {$unclocked} { fail "$unclocked registers of $clock see no rising edge" }
}

# MACROS
set macro_arrivals {}
foreach cell [get_cells -quiet -filter is_macro *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"] {
    foreach clock {core_clk fab_clk} {
      set time [rise_arrival $pin $clock]
      if {$time ne ""} { lappend macro_arrivals [list [get_full_name $pin] $clock $time] }
    }
  }
}

# PORT REGISTERS
# A register whose D or output reaches a port through buffers alone.
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[is_buffer $inst]} {
          foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
        } elseif {$pin eq "D" && [dict exists $clock_of [$inst getName]]} {
          dict set port_registers [$inst getName] 1
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_buffer $inst]} {
          foreach in [$inst getITerms] { if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] } }
        } elseif {[dict exists $clock_of [$inst getName]]} {
          dict set port_registers [$inst getName] 1
        }
      }
    }
  }
}

# TABLE
puts [format "%-9s %-8s %9s %8s %8s %8s %8s %9s %s" clock corner registers min mean max skew port_off port_register]
set failed {}
foreach clock {core_clk fab_clk} {
  set times [dict values [dict get $arrivals $clock]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set worst_off ""
  set worst_name "none"
  dict for {name time} [dict get $arrivals $clock] {
    if {![dict exists $port_registers $name]} continue
    set off [expr {abs($time - $mean)}]
    if {$worst_off eq "" || $off > $worst_off} { set worst_off $off; set worst_name $name }
  }
  set shown [expr {$worst_off eq "" ? "-" : [format %.1f $worst_off]}]
  puts [format "%-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f %9s %s" $clock $corner [llength $times] $low $mean $high $skew $shown $worst_name]
  set ports [llength [lmap name [dict keys $port_registers] { if {[dict get $clock_of $name] ne $clock} continue; set name }]]
  puts "  $ports port registers; aims at SS: insertion < $max_insertion ps, skew < $max_skew ps, port registers within $port_aim ps of the mean"
  # The aims bind core_clk at SS.
  if {$clock eq "core_clk" && $pvt eq "SS"} {
    if {$high > $max_insertion} { lappend failed "$clock insertion [format %.1f $high] ps above $max_insertion ps" }
    if {$skew > $max_skew} { lappend failed "$clock skew [format %.1f $skew] ps above $max_skew ps" }
  }
}
puts "macro clock pins"
foreach entry [lsort -index 0 $macro_arrivals] {
  lassign $entry pin clock time
  puts [format "  %-60s %-9s %8.1f" $pin $clock $time]
}
if {![llength $macro_arrivals]} { fail "no macro clock pin found" }

if {[llength $failed]} { fail [join $failed {; }] }
puts "CLOCK TREE PASS $corner"
