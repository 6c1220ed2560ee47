set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CROSSINGS_DEF)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# COLUMNS OF EACH HALF
# Lane 2's macros are not mirrored, so both halves are counted. Macros that
# stand side by side form one column, as the twist tables and lane 2's
# twiddle table do. The corridor lies between the full-height macros of the
# two rows.
set expected {north 9 south 8}
set columns [dict create north {} south {}]
set corridor_bottom [$core yMin]
set corridor_top [$core yMax]
foreach half {north south} {
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ne "BLOCK" || (([$box yMin] > $centre_y) != ($half eq "north"))} {
      continue
    }
    lappend spans [list [$box xMin] [$box xMax] [string map {\\ ""} [$inst getName]]]
    if {[$box getDY] > 50 * $dbu} {
      if {$half eq "north"} {
        set corridor_top [expr {min($corridor_top, [$box yMin])}]
      } else {
        set corridor_bottom [expr {max($corridor_bottom, [$box yMax])}]
      }
    }
  }
  if {[llength $spans] != [dict get $expected $half]} {
    puts "CROSSINGS FAIL [llength $spans] macros in the $half half, [dict get $expected $half] expected"
    exit 1
  }
  set list {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right name
    if {[llength $list] && [lindex $list end 1] == $left} {
      lset list end 1 $right
      lset list end 2 "[lindex $list end 2] $name"
    } else {
      lappend list [list $left $right $name]
    }
  }
  dict set columns $half $list
}

# PIN POSITIONS
# Each net's pins by half, and the pins that stand in the corridor.
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] > 1} {
    dict set pins [$net getName] $points
  }
}

proc spans {points left right} {
  set xs [lmap point $points {lindex $point 0}]
  return [expr {[tcl::mathfunc::min {*}$xs] < $left && [tcl::mathfunc::max {*}$xs] > $right}]
}

# COUNT
# A net crosses a column of one half on M6 when it has pins in that half's
# macro row on both sides of it. Any other net with pins on both sides
# passes at the corridor, which it can reach on the vertical layers of the
# rows beside the column. Positions are from the core's west edge.
proc band {point} {
  set y [lindex $point 1]
  if {$y > $::corridor_top} {
    return north
  } elseif {$y < $::corridor_bottom} {
    return south
  }
  return corridor
}

puts [format "corridor %.2f to %.2f um from the core's south edge" \
  [expr {($corridor_bottom - [$core yMin]) / double($dbu)}] [expr {($corridor_top - [$core yMin]) / double($dbu)}]]
puts [format "%-6s %-10s %-10s %8s %10s  %s" half from_um to_um over at_corridor macros]
foreach half {north south} {
  foreach column [dict get $columns $half] {
    lassign $column left right names
    set over 0
    set corridor 0
    dict for {name points} $pins {
      set west {}
      set east {}
      foreach point $points {
        if {[lindex $point 0] < $left} {
          lappend west [band $point]
        } elseif {[lindex $point 0] > $right} {
          lappend east [band $point]
        }
      }
      if {![llength $west] || ![llength $east]} {
        continue
      }
      if {$half in $west && $half in $east} {
        incr over
      } elseif {!("north" in $west && "north" in $east) && !("south" in $west && "south" in $east)} {
        incr corridor
      }
    }
    puts [format "%-6s %-10.2f %-10.2f %8d %10d  %s" $half [expr {($left - [$core xMin]) / double($dbu)}] \
      [expr {($right - [$core xMin]) / double($dbu)}] $over $corridor $names]
  }
}
