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

# STITCH
# Every scan flop has only QN, so each stage inverts the shifted data.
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
  $scan_out connect $previous

  utl::info FLW 923 "scan chain $chain ($domain): [llength $flops] flops"
}
close $report
