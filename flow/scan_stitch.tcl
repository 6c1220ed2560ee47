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

# CLOCK BRANCH
# The clock gate, or the port, that drives a flop's clock pin. Before the
# tree is built the pin hangs on that net directly.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[$candidate getInst] getName]
    }
  }
  return ""
}

# CHAIN ORDER
# Nearest neighbour from the pin edge. A hop to a flop behind another clock
# gate counts the given penalty in um on top of its length, because the
# tree's skew between gated branches made such hops need 0.9 hold buffers on
# average in shift, against 0.06 between flops on one leaf.
proc nearest_order {flops start_x start_y penalty} {
  set left $flops
  set order {}
  set x $start_x
  set y $start_y
  set branch ""
  while {[llength $left] > 0} {
    set best 0
    set best_cost 1e18
    set index 0
    foreach flop $left {
      lassign $flop flop_x flop_y inst flop_branch
      set cost [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$branch ne "" && $flop_branch ne $branch} {
        set cost [expr {$cost + $penalty}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    lassign $flop x y inst branch
  }
  return $order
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
  set branch [clock_branch [$inst findITerm CLK]]
  dict lappend domains $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst $branch]
}

# CHAIN PLAN
# Fifteen core chains take vertical slabs of equal flop count from west to
# east, with their pins on the south edge. The fabric chain has its pins on
# the north edge.
set core_chains 15
set chains {}
set core_flops [lsort -real -index 0 [dict get $domains core_clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains $chain core_clk [lrange $core_flops $first $last]
}
lappend chains 15 fab_clk [dict get $domains fab_clk]

set die [$block getDieArea]
set edge_y [dict create core_clk [expr {[$die yMin] / double($dbu)}] fab_clk [expr {[$die yMax] / double($dbu)}]]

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
# is known when reset is released. The reset flop nearest the pin edge ends
# the chain. A slab of the lane datapath can hold no reset flop at all. It
# then trades its flop nearest the pin edge for the nearest spare reset flop
# of another chain of its domain, so that the chains keep their lengths.
set ends [dict create]
set spares {}
set anchors [dict create]
foreach {chain domain flops} $chains {
  set reset [dict get $reset_nets $domain]
  set pin_y [dict get $edge_y $domain]
  set anchor [lindex [lsort -real -index 0 [lmap flop $flops {list [expr {abs([lindex $flop 1] - $pin_y)}] $flop}]] 0 1]
  dict set anchors $chain $anchor
  set found {}
  foreach flop $flops {
    if {[has_reset [lindex $flop 2] $reset]} {
      lappend found [list [expr {abs([lindex $flop 1] - $pin_y)}] $flop]
    }
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] > 0} {
    dict set ends $chain [lindex $found 0 1 2]
  }
  foreach item [lrange $found 1 end] {
    lappend spares [list $domain $chain {*}[lindex $item 1]]
  }
}

set swaps [dict create]
foreach {chain domain flops} $chains {
  if {[dict exists $ends $chain]} {
    continue
  }
  set anchor [dict get $anchors $chain]
  lassign $anchor end_x end_y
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
  dict set swaps $spare $anchor
  utl::info FLW 926 [format "chain %d ends on %s of chain %d, %.1f um away" $chain \
    [$spare getName] [lindex $spares $best 1] $distance]
  set spares [lreplace $spares $best $best]
}

set moved [dict create]
dict for {spare flop} $swaps {
  dict set moved [lindex $flop 2] 1
}
set branch_penalty 10.0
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
  set start_x [expr {([lindex $flops 0 0] + [lindex $flops end 0]) / 2.0}]
  if {$domain eq "fab_clk"} {
    set start_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
  }
  set kept [nearest_order $kept $start_x [dict get $edge_y $domain] $branch_penalty]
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
