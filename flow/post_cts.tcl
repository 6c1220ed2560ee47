set block [ord::get_db_block]

# UNGATED LEAVES
# Leaf nets that reach the clock port through buffers only. A clock gate on
# the way would stop the SRAM clock.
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

# Leaf buffers of the ungated tree, by the location of each.
set leaves [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[ungated_root $net] ne "core_clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [[$iterm getInst] getLocation]
    }
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 932 "no ungated core_clk leaf found for the SRAM clocks"
}

# SRAM CLOCK PINS
# Each macro gets a separate buffer beside its clock pin, on the input net
# of the nearest leaf buffer. The macro then sits at the depth of the leaves
# and loads none of them. Hung on the leaf nets themselves, four macros of
# 25 fF each shared one leaf, and its flops saw a clock slew of 0.45 ns at
# the slow corner. Copies of small leaf buffers left two macro
# pins at 78 ps at the typical corner, over the 60 ps that sign-off allows,
# so the buffer is a BUFx4f whatever the leaf.
set sram_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.5 * $dbu)}]
set count 0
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
  set leaf [$block findInst $best]
  set feed [[$leaf findITerm A] getNet]

  # The macros need 50 ps of hold at every input, so each one is clocked
  # one level above the leaves, one buffer delay ahead of the registers
  # that write it.
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # The buffer stands in the channel that the pin edge faces.
  set outline [$inst getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {[$outline xMin] - $clearance - [$sram_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$outline xMax] + $clearance}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  odb::dbProperty_destroy $property
  utl::info FLW 933 [format "%s clocked by %s, beside %s %.1f um away" [$inst getName] [$buffer getName] $best [expr {$distance / double($dbu)}]]
  incr count
}
global_connect

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# KEY STREAM CLOCK
# A grade that sets KEY_CLOCK_ADVANCE_PS clocks the key stream registers ahead of the mean.
if {[info exists ::env(KEY_CLOCK_ADVANCE_PS)] && $::env(KEY_CLOCK_ADVANCE_PS) ne ""} {
  source [file join [file dirname [info script]] key_clock.tcl]
}
repair_timing_helper
detailed_placement
check_placement -verbose
