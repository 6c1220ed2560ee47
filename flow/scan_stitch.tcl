set block [ord::get_db_block]

# CLOCK ROOT
# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# SERPENTINE ORDER
# Sorts {x y inst} triples into bands of the given height, and runs each band
# in the other direction from the one before.
proc serpentine {flops band upward} {
  set bands [dict create]
  foreach flop $flops {
    set key [expr {int(floor([lindex $flop 1] / $band))}]
    dict lappend bands $key $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# U-SHAPED CHAIN
# The western half runs away from the pin edge and the eastern half back, so
# both ends of a chain lie near the edge that holds its pins.
proc u_chain {flops band from_south} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lrange $flops 0 [expr {$half - 1}]]
  set east [lrange $flops $half end]
  return [concat [serpentine $west $band $from_south] [serpentine $east $band [expr {!$from_south}]]]
}

# FLOPS BY CLOCK DOMAIN
set dbu [$block getDbUnitsPerMicron]
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$root', which no chain serves"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# CHAIN PLAN
# Fifteen core chains take vertical slabs of equal flop count from west to
# east, with their pins on the south edge. The fabric chain has its pins on
# the north edge.
set band 2.0
set core_chains 15
set chains {}
set core_flops [lsort -real -index 0 [dict get $domains core_clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains $chain core_clk [u_chain [lrange $core_flops $first $last] $band 1]
}
lappend chains 15 fab_clk [u_chain [dict get $domains fab_clk] $band 0]

# RESET FLOPS
# A flop has a synchronous reset when its data input reaches the domain's
# reset through gates alone. Synthesis merges the reset into the next-state
# logic, so the register's name does not tell.
proc has_reset {inst reset} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq $reset} {
        return 1
      }
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict size $seen] > 400} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|ICG)} [[$gate getMaster] getName]]} {
          continue
        }
        foreach input [$gate getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set reset_nets [dict create fab_clk [[$block findBTerm ahb_hresetn] getNet]]
foreach inst [$block getInsts] {
  if {[string match {u_reset_sync.stage2*} [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
    dict set reset_nets core_clk [[$inst findITerm QN] getNet]
  }
}
if {![dict exists $reset_nets core_clk]} {
  utl::error FLW 925 "no core reset synchronizer found"
}

# CHAIN ENDS
# Each chain ends on a flop that the reset clears, so that its last stage
# is known when reset is released. The reset flop nearest the end of each
# chain is moved to its end. A slab of the lane datapath can hold no reset
# flop at all. It then swaps its last flop for the nearest spare reset flop
# of another chain of its domain, so that the chains keep their lengths.
set ends [dict create]
set spares {}
foreach {chain domain flops} $chains {
  set reset [dict get $reset_nets $domain]
  set found {}
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[has_reset [lindex $flops $index 2] $reset]} {
      lappend found $index
    }
  }
  if {[llength $found] > 0} {
    dict set ends $chain [lindex $flops [lindex $found 0] 2]
  }
  foreach index [lrange $found 1 end] {
    lappend spares [list $domain $chain {*}[lindex $flops $index]]
  }
}

set swaps [dict create]
foreach {chain domain flops} $chains {
  if {[dict exists $ends $chain]} {
    continue
  }
  lassign [lindex $flops end] end_x end_y
  set best -1
  set distance 1e18
  for {set index 0} {$index < [llength $spares]} {incr index} {
    lassign [lindex $spares $index] spare_domain spare_chain x y
    set here [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$spare_domain eq $domain && $here < $distance} {
      set best $index
      set distance $here
    }
  }
  if {$best < 0} {
    utl::error FLW 924 "chain $chain in $domain has no flop with a reset to end on"
  }
  set spare [lindex $spares $best 4]
  dict set ends $chain $spare
  dict set swaps $spare [lindex $flops end]
  utl::info FLW 926 [format "chain %d ends on %s of chain %d, %.1f um away" $chain \
    [$spare getName] [lindex $spares $best 1] $distance]
  set spares [lreplace $spares $best $best]
}

set moved [dict create]
dict for {spare flop} $swaps {
  dict set moved [lindex $flop 2] 1
}
set ordered {}
foreach {chain domain flops} $chains {
  set end [dict get $ends $chain]
  set kept {}
  foreach flop $flops {
    set inst [lindex $flop 2]
    if {[dict exists $swaps $inst]} {
      lappend kept [dict get $swaps $inst]
    } elseif {$inst ne $end && ![dict exists $moved $inst]} {
      lappend kept $flop
    }
  }
  lappend kept [list 0 0 $end]
  lappend ordered $chain $domain $kept
}
set chains $ordered

# STITCH
# Every scan flop has only QN, so each stage inverts the shifted data.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$and_master eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 927 "no AND2x2_ASAP7_75t_L or no scan_en net for the scan output gates"
}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {chain domain flops} $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 922 "chain $chain in $domain has no flops"
  }


  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }

  set position 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # The port was tied low in the netlist. The tie cell goes with its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  # The end flop loads functional data after reset, so the scan output
  # passes an AND with scan_en and stays low outside shift.
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  $gate setLocation {*}[[lindex $flops end 2] getLocation]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $scan_out connect $gated

  utl::info FLW 923 "scan chain $chain ($domain): [llength $flops] flops"
}
close $report
