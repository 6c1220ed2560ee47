# KEY STREAM CLOCK ADVANCE
# The key stream registers sit behind the west clock gate. On the 1.6 GHz grade their input paths need hold
# buffers at the fast corner, and each picosecond of hold delay costs about two at the slow corner, so clocking
# these registers ahead of the mean gains more setup than it takes. The gate's clock input is moved up the tree
# and the gate is sized so that the registers' mean arrival at the slow corner lands nearest KEY_CLOCK_ADVANCE_PS
# ahead of the mean of all registers, with every one of them within KEY_CLOCK_WINDOW_PS of that mean at every
# corner (sign-off's limit for registers on port paths is 5% of the period). Sourced by the tree hook, with the
# constraints read and the placement parasitics estimated.

set key_block [ord::get_db_block]
set key_gate [$key_block findInst u_key_ingress.u_west_gate.u_icg]
if {$key_gate eq "NULL"} {
  utl::error FLW 971 "no key stream clock gate u_key_ingress.u_west_gate.u_icg"
}
set key_clock_pin [$key_gate findITerm CLK]
set key_feed [$key_clock_pin getNet]

# Registers behind the gate, through the buffers of its own tree.
proc key_clock_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKBUF)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Clock arrival of a pin at a corner, midway between early and late, in ps.
proc key_clock_arrival {pin corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 4 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 972 "no rising core_clk arrival at $pin ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean and extremes of the gate's registers against the mean of all registers, at each corner.
proc key_clock_offsets {sinks means} {
  set result {}
  dict for {corner mean} $means {
    set offsets [lmap pin $sinks {expr {[key_clock_arrival $pin $corner] - $mean}}]
    dict set result $corner [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $result
}

set key_sinks [key_clock_sinks $key_gate]
if {[llength $key_sinks] == 0} {
  utl::error FLW 973 "the key stream clock gate drives no register"
}
set key_means [dict create]
foreach corner {slow fast} {
  dict set key_means $corner [mean_clock_arrival core_clk $corner]
}

# Feed nets up the tree: the gate's own net and the input net of the buffer that drives it.
set key_feeds [list $key_feed]
foreach iterm [$key_feed getITerms] {
  set driver [$iterm getInst]
  if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]
      && [[$driver findITerm A] getNet] ne "NULL" && [llength [[[$driver findITerm A] getNet] getBTerms]] == 0} {
    lappend key_feeds [[$driver findITerm A] getNet]
  }
}

# The single buffer behind the gate, which drives the gate's own leaves.
set key_root ""
set key_gclk_loads [lmap iterm [[[$key_gate findITerm GCLK] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $key_gclk_loads] == 1 && [regexp {^(BUF|CKBUF)} [[[lindex $key_gclk_loads 0] getMaster] getName]]} {
  set key_root [lindex $key_gclk_loads 0]
}

# CANDIDATES
# Each feed net, straight or through one SLVT buffer placed at the gate, with each size of the gate and of the
# buffer behind it.
set key_gate_master [[$key_gate getMaster] getName]
set key_gate_sizes [lsort -unique [list $key_gate_master ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_SL]]
set key_root_master [expr {$key_root eq "" ? "" : [[$key_root getMaster] getName]}]
set key_root_sizes [expr {$key_root eq "" ? [list ""] : [lsort -unique [list $key_root_master \
  BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL]]}]
set key_buffers {"" BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set key_buffer [odb::dbInst_create $key_block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbuf_key_advance]
lassign [$key_gate getLocation] gate_x gate_y
$key_buffer setLocation $gate_x [expr {$gate_y + [[$key_gate getMaster] getHeight]}]
$key_buffer setPlacementStatus PLACED
set key_buffer_net [odb::dbNet_create $key_block clknet_key_advance]
$key_buffer_net setSigType CLOCK
[$key_buffer findITerm Y] connect $key_buffer_net

proc key_clock_apply {gate feed buffer buffer_master buffer_net gate_master root root_master} {
  set pin [$gate findITerm CLK]
  $pin disconnect
  [$buffer findITerm A] disconnect
  if {$buffer_master eq ""} {
    $pin connect $feed
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
    [$buffer findITerm A] connect $feed
    $pin connect $buffer_net
  }
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  if {$root ne ""} {
    $root swapMaster [[ord::get_db] findMaster $root_master]
  }
  estimate_parasitics -placement
}

set key_target [expr {-1.0 * $::env(KEY_CLOCK_ADVANCE_PS)}]
set key_window $::env(KEY_CLOCK_WINDOW_PS)
set key_best ""
set key_best_error 1e9
foreach feed $key_feeds {
  foreach buffer_master $key_buffers {
    if {$feed eq $key_feed && $buffer_master ne ""} {
      continue
    }
    foreach gate_master $key_gate_sizes {
      foreach root_master $key_root_sizes {
        key_clock_apply $key_gate $feed $key_buffer $buffer_master $key_buffer_net $gate_master $key_root $root_master
        set offsets [key_clock_offsets $key_sinks $key_means]
        set inside 1
        dict for {corner figures} $offsets {
          lassign $figures mean lowest highest
          if {$lowest < -$key_window || $highest > $key_window} {
            set inside 0
          }
        }
        # Within 3 ps of the aim, the candidate that moves the fast corner furthest ahead is taken, since hold at
        # the fast corner is what the advance buys.
        set error [expr {abs([lindex [dict get $offsets slow] 0] - $key_target)}]
        if {$error <= 3.0} {
          set error [expr {-100.0 + [lindex [dict get $offsets fast] 0]}]
        }
        utl::info FLW 974 [format "feed %s, buffer %s, gate %s, behind it %s: slow %.1f (%.1f to %.1f), fast %.1f (%.1f to %.1f) ps%s" \
          [$feed getName] [expr {$buffer_master eq "" ? "none" : $buffer_master}] $gate_master $root_master \
          {*}[dict get $offsets slow] {*}[dict get $offsets fast] [expr {$inside ? "" : ", outside the window"}]]
        if {$inside && $error < $key_best_error} {
          set key_best_error $error
          set key_best [list $feed $buffer_master $gate_master $root_master]
        }
      }
    }
  }
}

# CHOICE
if {$key_best eq ""} {
  utl::warn FLW 975 "no feed keeps the key stream registers within $key_window ps; the gate stays as the tree left it"
  set key_best [list $key_feed "" $key_gate_master $key_root_master]
}
lassign $key_best feed buffer_master gate_master root_master
key_clock_apply $key_gate $feed $key_buffer $buffer_master $key_buffer_net $gate_master $key_root $root_master
if {$buffer_master eq ""} {
  odb::dbInst_destroy $key_buffer
  odb::dbNet_destroy $key_buffer_net
  estimate_parasitics -placement
}
set offsets [key_clock_offsets $key_sinks $key_means]
utl::info FLW 976 [format "key stream clock: %d registers, feed %s, buffer %s, gate %s, behind it %s; slow %.1f ps, fast %.1f ps from the mean" \
  [llength $key_sinks] [$feed getName] [expr {$buffer_master eq "" ? "none" : $buffer_master}] $gate_master $root_master \
  [lindex [dict get $offsets slow] 0] [lindex [dict get $offsets fast] 0]]
