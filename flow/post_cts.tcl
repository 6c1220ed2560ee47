set block [ord::get_db_block]

# UNGATED LEAVES
# Flops whose clock reaches the port through buffers only, with the net that
# clocks each. A clock gate on the way would stop the SRAM clock.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  if {[ungated_root $net] eq "core_clk"} {
    dict set leaves [$net getName] [$inst getLocation]
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 932 "no ungated core_clk leaf found for the SRAM clocks"
}

# SRAM CLOCK PINS
# Each macro takes the leaf net whose nearest flop lies closest to its pin.
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst sram_clock_net]
  if {$property eq "NULL"} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 1e18
  dict for {name location} $leaves {
    lassign $location leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $name
    }
  }
  $pin connect [$block findNet $best]
  odb::dbProperty_destroy $property
  utl::info FLW 933 [format "%s clocked from %s, %.1f um away" [$inst getName] $best [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
