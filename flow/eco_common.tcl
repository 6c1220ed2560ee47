# REGISTERS BY RTL NAME
# A register keeps its RTL name up to the cell suffix that synthesis appends ("$_DFF_P_" and the like).
proc eco_find_registers {} {
  set registers [dict create]
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([^$]+)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
      dict set registers $rtl_name $inst
    }
  }
  return $registers
}

proc eco_register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 971 "ECO: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

# The net that carries the inverted value of a register.
proc eco_inverted {name} {
  set inst [eco_register $name]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 972 "ECO: register $name ([[$inst getMaster] getName]) has no connected QN"
  }
  return [$iterm getNet]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BUFFER TREES
# Of the nets of a buffer and inverter tree, the one of the asked polarity (1: the root's own) whose nearest load
# lies closest to the given point.
proc eco_tree_net {root polarity point} {
  set net $root
  set queue [list $net 1]
  set best ""
  set best_distance 0
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net sense]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$sense == $polarity} {
        lassign [eco_center $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next $sense
      } elseif {[regexp {^INV} $master]} {
        set next [expr {1 - $sense}]
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] $next
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "ECO: no net of polarity $polarity in the tree of [$root getName]"
  }
  return $best
}

# SNAPSHOT
# Pins of every signal net before the edit, so that the nets that the edit touches can be found afterwards.
proc eco_net_pins {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# HELD WIRES
# The router rips up and moves any net that stands in the way of the ones that it routes, which would reroute nets
# that the change does not touch. While it runs, every other routed signal net is made a special net: its wire is
# detached from it and each of the wire's shapes becomes a fixed special shape of the net, so that the router sees
# it as an obstruction only. Afterwards the shapes go and the same wire is attached again, unchanged.
proc eco_hold_nets {skip} {
  set held {}
  set shapes 0
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  utl::info FLW 979 "ECO: [expr {[llength $held] / 2}] nets held, $shapes shapes"
  return $held
}

# CLOCK CLEARANCE
# Sign-off counts the port budgets from the mean clock arrival at the registers, and a new wire beside or across a
# clock wire adds its coupling to the clock's delay, so the budgets and the captures of the port registers would
# move although the change touches no port path. While the router runs, each clock wire segment from M3 up gets a
# blockage over the next three tracks on each side on its own layer, and each from M5 up, where the trunks run,
# one over its footprint on the layers next to it, so that new wires cross the trunks two layers away. M1 and M2
# are left free, and the leaves' layers are not blocked across, since the clock pins stand next to the pins of the
# registers that the change reads.
proc eco_clock_clearance {held} {
  set tech [[ord::get_db] getTech]
  set blockages {}
  foreach {net wire} $held {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < 3} {
          continue
        }
        set blocks [list $layer [expr {3 * [$layer getPitch]}]]
        if {$level >= 5} {
          foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
            set next_layer [$tech findRoutingLayer $next]
            if {$next_layer ne "NULL"} {
              lappend blocks $next_layer [$next_layer getPitch]
            }
          }
        }
        foreach {block_layer margin} $blocks {
          lappend blockages [odb::dbObstruction_create $::block $block_layer [expr {[$box xMin] - $margin}] \
            [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  utl::info FLW 980 "ECO: [llength $blockages] blockages beside clock wires"
  return $blockages
}

proc eco_release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# ROUTING OF THE TOUCHED NETS
# Nets whose pins changed lose their wires and are routed again. No start cell moved.
# Returns the names of those nets.
proc eco_route_touched {nets_before} {
  set nets_after [eco_net_pins]
  set rerouted {}
  dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
      continue
    }
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  utl::info FLW 978 "ECO: [llength $rerouted] nets routed again: [join $rerouted { }]"

  set skip [dict create]
  foreach name $rerouted {
    dict set skip $name 1
  }
  set held_nets [eco_hold_nets $skip]
  set clearance [eco_clock_clearance $held_nets]
  global_route
  # The router's own count takes in the held wires that cross the clearance blockages, which are not faults of the
  # layout, so its report is kept apart, and the layout is checked again once the blockages are gone and the held
  # wires are back.
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
  foreach blockage $clearance {
    odb::dbObstruction_destroy $blockage
  }
  eco_release_nets $held_nets

  # CHECK
  # The whole layout against the technology's rules; any violation stops the ECO, and so does a report line that is
  # not part of a violation's entry.
  drt::check_drc -output_file $::env(REPORTS_DIR)/6_eco_drc.rpt
  set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set violations 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox = )} $line]} {
      close $report
      utl::error FLW 983 "ECO: unread line in $::env(REPORTS_DIR)/6_eco_drc.rpt: $line"
    }
  }
  close $report
  if {$violations > 0} {
    utl::error FLW 981 "ECO: $violations violations after routing, in $::env(REPORTS_DIR)/6_eco_drc.rpt"
  }
  utl::info FLW 982 "ECO: no violation after routing"
  return $rerouted
}
