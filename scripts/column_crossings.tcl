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

# NORTH COLUMNS
# Macros that stand side by side form one column, as the twist and twiddle
# tables and the second digit and first result banks do.
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK" && [$box yMin] > $centre_y} {
    lappend spans [list [$box xMin] [$box xMax] [string map {\\ ""} [$inst getName]]]
  }
}
if {[llength $spans] != 7} {
  puts "CROSSINGS FAIL [llength $spans] macros in the north half, 7 expected"
  exit 1
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right name
  if {[llength $columns] && [lindex $columns end 1] == $left} {
    lset columns end 1 $right
    lset columns end 2 "[lindex $columns end 2] $name"
  } else {
    lappend columns [list $left $right $name]
  }
}

# PIN POSITIONS
# Each net's pins in the north half, by x.
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box yMin] > $centre_y} {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $centre_y} {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    dict set pins [$net getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

# COUNT
puts [format "%-10s %-10s %8s  %s" from_um to_um nets macros]
foreach column $columns {
  lassign $column left right names
  set count 0
  dict for {name range} $pins {
    lassign $range low high
    if {$low < $left && $high > $right} {
      incr count
    }
  }
  puts [format "%-10.2f %-10.2f %8d  %s" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $count $names]
}
