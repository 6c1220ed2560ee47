# SETUP RECOVERY ON PORT INPUT BUFFERS
# Hold buffers come in steps of about 21 ps at the slow corner, and the repairs before routing placed them against
# estimated wires, so some port inputs end with more hold than they need and too little setup. Where an input
# port's register keeps less than ECO_SETUP_TARGET ps of setup, the LVT buffers between the pin and the register
# take their SLVT twins one at a time from the pin, each of which gives about 3 ps at the slow corner for about
# 1.3 ps of hold at the fast corner, as long as the register keeps ECO_HOLD_MARGIN ps of hold. A twin has the same
# outline and pins, so the routes stay. Sourced after the hold ECO, with the routed wires' parasitics read.

set recovery_block [ord::get_db_block]
set recovery_target $::env(ECO_SETUP_TARGET)
set recovery_floor $::env(ECO_HOLD_MARGIN)

# The buffers from an input pin to the first pin that is not a buffer's, and that pin, or nothing where the
# chain branches.
proc recovery_chain {bterm} {
  set buffers {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
      return [list $buffers "[string map {\\ ""} [$inst getName]]/[[$load getMTerm] getName]"]
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set recovery_swaps 0
set recovery_ends 0
foreach bterm [$recovery_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  lassign [recovery_chain $bterm] buffers end
  if {$end eq ""} {
    continue
  }
  set pin [get_pins -quiet $end]
  if {[llength $pin] != 1} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup >= $recovery_target} {
    continue
  }
  set before $setup
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if {$setup >= $recovery_target || ![regexp {^(.*_ASAP7_75t)_L$} $master -> stem]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    if {[get_property $pin slack_min] < $recovery_floor} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      break
    }
    set setup [get_property $pin slack_max]
    incr recovery_swaps
  }
  if {$setup != $before} {
    incr recovery_ends
    utl::info FLW 981 [format "%s: setup %.2f -> %.2f ps, hold %.2f ps" [$bterm getName] $before $setup \
      [get_property $pin slack_min]]
  }
}
utl::info FLW 982 "setup recovery: $recovery_swaps port input buffers on $recovery_ends ports swapped to SLVT"
