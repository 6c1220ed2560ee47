set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] ..]]
set started [clock milliseconds]

# Line buffering, so that the log shows how far a session got.
fconfigure stdout -buffering line

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "CLOCK TREE FAIL $text"
  exit 1
}

proc step {text} {
  puts [format "%-30s %6.1f s" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# INPUTS
# One corner per session, named by CLOCK_TREE_CORNER.
set corner [env_or CLOCK_TREE_CORNER slow]
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} { fail "corner $corner is none of [dict keys $corners]" }
set pvt [dict get $corners $corner]
set def [env_or CLOCK_TREE_DEF $project/build/layout/final/ilex_epu.def]
set signoff_dir [env_or CLOCK_TREE_SIGNOFF $project/build/signoff/ilex_epu]
set spef [env_or CLOCK_TREE_SPEF $signoff_dir/parasitics/$pvt.spef]
set sdc [env_or CLOCK_TREE_SDC $project/constraints/ilex_epu_func.sdc]
set max_insertion [env_or CLOCK_TREE_MAX_INSERTION 300]
set max_skew [env_or CLOCK_TREE_MAX_SKEW 40]
set port_aim [env_or CLOCK_TREE_PORT_AIM 30]
foreach aim [list $max_insertion $max_skew $port_aim] {
  if {![string is double -strict $aim]} { fail "aim $aim is no number" }
}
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
step "layout read"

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
step "Liberty read"

# PARASITICS AND CONSTRAINTS
if {[catch { read_spef $spef } error]} { fail "parasitics did not load: $error" }
step "parasitics read"
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } error]} { fail "constraints did not load: $error" }
set_propagated_clock [all_clocks]
step "constraints read"

# A clock net left out of the SPEF, as with a SPEF of another layout, would be timed without its wire.
set sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set unannotated ""
foreach line [split [string trim $text] \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count]} { lappend unannotated $count; continue }
  if {$name in $sources} { fail "clock port $name has no parasitics in $spef" }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 && ![llength [get_ports -quiet $name]]} { fail "unannotated driver $name not found in the layout" }
  if {[llength $pin] == 1 && [sta::is_clock $pin]} { fail "clock driver $name has no parasitics in $spef" }
}
if {[llength $unannotated] != 2} { fail "no parasitic annotation report" }
puts "[tcl::mathop::+ {*}$unannotated] drivers without parasitics, none on a clock"
step "annotation checked"

# Arrival of the clock's rising edge at a pin, in ps; empty if that edge does not reach the pin or another
# clock does. The early and late derates are symmetric, so the mean of the early and late arrival is the
# tree's own delay, without the margin that the derates add.
proc rise_arrival {pin clock} {
  if {[lmap other [get_property $pin clocks] { get_name $other }] ne [list $clock]} { return "" }
  set times {}
  foreach limit {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
    if {$path eq "NULL" || ![string match "* $clock ^ (clock prop) *" "[$path tag] "]} { return "" }
    lappend times [$path arrival]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}
}

# REGISTERS
# Clock gates drive a clock and are no sinks of the tree; the macros are listed on their own.
set arrivals {}
set clock_of {}
foreach clock {core_clk fab_clk} {
  set unclocked 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macros} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set time [rise_arrival $pin $clock]
    if {$time eq ""} { incr unclocked; continue }
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set arrivals $clock $name $time
    dict set clock_of $name $clock
  }
  if {![dict exists $arrivals $clock]} { fail "no register of $clock found" }
  if {$unclocked} { fail "$unclocked registers of $clock see no rising edge of $clock alone" }
}
step "register arrivals"

# MACROS
set macro_arrivals {}
foreach macro $macros {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"] {
      set found 0
      foreach clock {core_clk fab_clk} {
        set time [rise_arrival $pin $clock]
        if {$time ne ""} { lappend macro_arrivals [list [get_full_name $pin] $clock $time]; incr found }
      }
      if {$found != 1} { fail "macro clock pin [get_full_name $pin] sees no rising edge of one clock alone" }
    }
  }
}
if {![llength $macro_arrivals]} { fail "no macro clock pin found" }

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
step "port registers traced"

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
  puts [format "%-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f %9s %s" $clock $corner [llength $times] $low $mean $high $skew $shown \
    [string map {\\ {}} $worst_name]]
  set ports [llength [lmap name [dict keys $port_registers] { if {[dict get $clock_of $name] ne $clock} continue; set name }]]
  puts "  $ports port registers; aims at SS: insertion < $max_insertion ps, skew < $max_skew ps, port registers within $port_aim ps of the mean"
  # The aims bind core_clk at SS. Insertion is the mean arrival, the figure
  # that sign-off's clocks check gives as latency.
  if {$clock eq "core_clk" && $pvt eq "SS"} {
    if {$mean > $max_insertion} {
      lappend failed [format "%s insertion %.1f ps above the aim of %s ps at %s" $clock $mean $max_insertion $pvt]
    }
    if {$skew > $max_skew} {
      lappend failed [format "%s skew %.1f ps above the aim of %s ps at %s" $clock $skew $max_skew $pvt]
    }
  }
}
puts "macro clock pins"
foreach entry [lsort -index 0 $macro_arrivals] {
  lassign $entry pin clock time
  puts [format "  %-60s %-9s %8.1f" $pin $clock $time]
}
step "done"

# One line for each missed aim, so that every miss shows.
if {[llength $failed]} {
  foreach text $failed { puts "CLOCK TREE FAIL $text" }
  exit 1
}
puts "CLOCK TREE PASS $corner"
