set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0

proc result {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# INPUTS
# A missing input is a failure, never a skip.
foreach name {CHECK_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result 0 "input $name is given and exists"
    finish
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

# FLOW SETTINGS
# The three-lane derivative's settings file comes after the release's and overrides it.
set lanes [expr {[info exists ::env(LANES)] && $::env(LANES) ne "" ? $::env(LANES) : 2}]
set settings_files [list $project/flow/config.mk]
if {$lanes == 3} {
  lappend settings_files $project/flow/lanes3.mk
}
set settings [dict create]
foreach file $settings_files {
  if {![file exists $file]} {
    result 0 "settings file $file exists"
    finish
  }
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 PLATFORM asap7} {
  result [expr {[dict exists $settings $name] && [dict get $settings $name] eq $value}] \
    "flow setting $name is $value"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($die_ratio - 1.5) < 0.01}] [format "outline is 3:2 (%.3f)" $die_ratio]

# The derivative's die is the one that its floorplan notes derive from 63% utilization.
if {$lanes == 3} {
  result [expr {abs([um [$die dx]] - 317.52) < 0.001 && abs([um [$die dy]] - 211.68) < 0.001}] \
    [format "die is 317.52 x 211.68 um, as the floorplan notes derive (%.3f x %.3f)" [um [$die dx]] [um [$die dy]]]
}

# UTILIZATION
# Standard cells, taps and macros over the core area. The outline is sized
# for 63% from the synthesized netlist, and placement repair may add some.
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_boxes $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilization >= 58.0 && $utilization <= 70.0}] \
  [format "utilization %.1f%% lies within 58 to 70%%" $utilization]

# MACROS
# Path, master, column order, half and pin edge, as in the floorplan notes.
set column_names {scratch twist twiddle D0 D2 R0 R2}
set expected {
  g_lane[0].u_lane.u_scratch.u_macro    fakeram_256x128 0 north east
  g_lane[0].u_lane.u_twist.u_macro      fakeram_256x128 1 north west
  g_lane[0].u_lane.u_twiddle.u_macro    fakeram_256x64  2 north east
  u_bank_array.g_bank[0].u_sram.u_macro fakeram_256x128 3 north east
  u_bank_array.g_bank[2].u_sram.u_macro fakeram_256x128 4 north west
  u_bank_array.g_bank[4].u_sram.u_macro fakeram_256x128 5 north east
  u_bank_array.g_bank[6].u_sram.u_macro fakeram_256x128 6 north west
  g_lane[1].u_lane.u_scratch.u_macro    fakeram_256x128 0 south east
  g_lane[1].u_lane.u_twist.u_macro      fakeram_256x128 1 south west
  g_lane[1].u_lane.u_twiddle.u_macro    fakeram_256x64  2 south east
  u_bank_array.g_bank[1].u_sram.u_macro fakeram_256x128 3 south east
  u_bank_array.g_bank[3].u_sram.u_macro fakeram_256x128 4 south west
  u_bank_array.g_bank[5].u_sram.u_macro fakeram_256x128 5 south east
  u_bank_array.g_bank[7].u_sram.u_macro fakeram_256x128 6 south west
}
if {$lanes == 3} {
  set column_names {scratch twiddle twist {lane 2 twiddle} {lane 2 scratch and twist} D0 D2 R0 R2}
  set expected {
    g_lane[0].u_lane.u_scratch.u_macro    fakeram_256x128 0 north east
    g_lane[0].u_lane.u_twiddle.u_macro    fakeram_256x64  1 north east
    g_lane[0].u_lane.u_twist.u_macro      fakeram_256x128 2 north west
    g_lane[2].u_lane.u_twiddle.u_macro    fakeram_256x64  3 north east
    g_lane[2].u_lane.u_scratch.u_macro    fakeram_256x128 4 north west
    u_bank_array.g_bank[0].u_sram.u_macro fakeram_256x128 5 north east
    u_bank_array.g_bank[2].u_sram.u_macro fakeram_256x128 6 north west
    u_bank_array.g_bank[4].u_sram.u_macro fakeram_256x128 7 north east
    u_bank_array.g_bank[6].u_sram.u_macro fakeram_256x128 8 north west
    g_lane[1].u_lane.u_scratch.u_macro    fakeram_256x128 0 south east
    g_lane[1].u_lane.u_twiddle.u_macro    fakeram_256x64  1 south east
    g_lane[1].u_lane.u_twist.u_macro      fakeram_256x128 2 south west
    g_lane[2].u_lane.u_twist.u_macro      fakeram_256x128 4 south west
    u_bank_array.g_bank[1].u_sram.u_macro fakeram_256x128 5 south east
    u_bank_array.g_bank[3].u_sram.u_macro fakeram_256x128 6 south west
    u_bank_array.g_bank[5].u_sram.u_macro fakeram_256x128 7 south east
    u_bank_array.g_bank[7].u_sram.u_macro fakeram_256x128 8 south west
  }
}
set macro_count [expr {[llength $expected] / 5}]
set orientations {north,east R180 north,west MX south,east MY south,west R0}

set macros [dict create]
foreach inst $macro_boxes {
  dict set macros [plain [$inst getName]] $inst
}
result [expr {[dict size $macros] == $macro_count}] "$macro_count macros ([dict size $macros] found)"

set column_left [dict create]
set column_size [dict create]
foreach {path master column half pins} $expected {
  if {![dict exists $macros $path]} {
    result 0 "macro $path exists"
    continue
  }
  set inst [dict get $macros $path]
  set box [$inst getBBox]
  set ok [expr {[[$inst getMaster] getName] eq $master}]
  set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {$half eq "north"} {
    set ok [expr {$ok && abs([um [$box yMax]] - [um [$core yMax]]) < 0.05}]
  } else {
    set ok [expr {$ok && abs([um [$box yMin]] - [um [$core yMin]]) < 0.05}]
  }
  set ok [expr {$ok && [$inst getOrient] eq [dict get $orientations $half,$pins]}]
  result $ok "macro $path is a fixed $master flush with the $half edge, pins $pins ([$inst getOrient])"
  dict lappend column_left $column [um [$box xMin]]
}
foreach {path master column half pins} $expected {
  dict incr column_size $column
}

# Lane 1 mirrors lane 0 about the centre line, and the columns run in plan order.
set previous -1.0
set ordered 1
set mirrored 1
foreach column [lsort -integer [dict keys $column_size]] {
  if {![dict exists $column_left $column]} {
    set mirrored 0
    continue
  }
  set lefts [dict get $column_left $column]
  if {[llength $lefts] != [dict get $column_size $column]
      || [tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts] > 0.01} {
    set mirrored 0
  }
  if {[lindex $lefts 0] <= $previous} {
    set ordered 0
  }
  set previous [lindex $lefts 0]
}
result $mirrored "north and south macros share their columns"
result $ordered "macro columns run [join $column_names {, }] from west to east"

# KEEP-OUTS
# No standard cell comes within the row halo of a macro.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x + 1 && [$box xMin] < [$keep xMax] + $halo_x - 1 &&
        [$box yMax] > [$keep yMin] - $halo_y + 1 && [$box yMin] < [$keep yMax] + $halo_y - 1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "no cell in a macro keep-out ($intruders found)"

# PIN SIDES
proc side {bterm} {
  global block
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {return west}
      if {[$box xMax] >= [$die xMax]} {return east}
      if {[$box yMax] >= [$die yMax]} {return north}
      if {[$box yMin] <= [$die yMin]} {return south}
    }
  }
  return none
}

set sides {
  {^key_} west
  {^(ct|res)_} east
  {^(ahb_|irq$|fab_clk$|scan_in\[15\]$|scan_out\[15\]$)} north
  {^(core_clk|core_rst_n|scan_en|scan_mode)$} south
  {^scan_(in|out)\[([0-9]|1[0-4])\]$} south
}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set wanted ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
  } elseif {[side $bterm] ne $wanted} {
    lappend misplaced "$name on [side $bterm], not $wanted"
  }
}
result [expr {[llength $misplaced] == 0}] "every port on its edge ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
result [expr {[llength $unmatched] == 0}] "every port has an edge in the plan ([lrange $unmatched 0 4])"

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [um [expr {([[lindex [$clock_pin getBoxes] 0] xMin] + [[lindex [$clock_pin getBoxes] 0] xMax]) / 2}]]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
result [expr {abs($clock_x - $centre) <= 5.0}] [format "core_clk within 5 um of the south edge centre (%.1f um off)" [expr {$clock_x - $centre}]]

# SCAN CHAINS
# A chain is read backwards from its scan output, through buffers and
# inverters, from each flop's SI pin to the flop before it.
proc driver_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [list port [plain [$bterm getName]]] $inversions]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return [list "" $inversions]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {set net [$iterm getNet]}
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {set net [$iterm getNet]}
      }
    } else {
      return [list [list inst $inst] $inversions]
    }
  }
  return [list "" $inversions]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {return ""}
    foreach bterm [$net getBTerms] {return [plain [$bterm getName]]}
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set source $iterm}
    }
    if {$source eq ""} {return ""}
    set gate [$source getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$gate getMaster] getName]]} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {set net [$iterm getNet]}
      }
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain_flops [plain [$inst getName]]
  }
}

# Plain flops are allowed only as synchronizer stages.
set stray {}
foreach name $plain_flops {
  if {![regexp {\.meta(\[[0-9]+\])?(\$|$)} $name] && ![regexp {(^|\.)u_reset_sync\.} $name]} {
    lappend stray $name
  }
}
result [expr {[dict size $scan_flops] > 0 && [llength $stray] == 0}] \
  "every flop but the synchronizer first stages and the reset synchronizer is a scan flop ([llength $stray] others: [lrange $stray 0 2])"

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain == 15 ? "fab_clk" : "core_clk"}]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    result 0 "scan_out\[$chain\] exists"
    continue
  }
  lassign [driver_of [$scan_out getNet]] source inversions

  # The output gate, which scan_en must open.
  set gated ""
  if {$source ne "" && [lindex $source 0] eq "inst" && [regexp {^AND2x} [[[lindex $source 1] getMaster] getName]]} {
    set gate [lindex $source 1]
    set chain_input ""
    foreach pin {A B} other {B A} {
      lassign [driver_of [[$gate findITerm $other] getNet]] opener opener_inversions
      if {$opener eq [list port scan_en] && $opener_inversions % 2 == 0} {
        set chain_input [[$gate findITerm $pin] getNet]
      }
    }
    if {$chain_input ne ""} {
      lassign [driver_of $chain_input] source extra
      incr inversions $extra
      set gated ", through [plain [$gate getName]]"
    }
  }
  set length 0
  set domains {}
  set broken ""
  while {1} {
    if {$source eq ""} {
      set broken "a net with no flop or port"
      break
    }
    lassign $source kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        set broken "port $object"
      }
      break
    }
    if {![dict exists $scan_flops $object] || [dict get $scan_flops $object]} {
      set broken "[plain [$object getName]], which is no scan flop or sits on two chains"
      break
    }
    dict set scan_flops $object 1
    incr length
    incr inversions
    lappend domains [clock_root $object]
    lassign [driver_of [[$object findITerm SI] getNet]] source extra
    incr inversions $extra
  }
  set domains [lsort -unique $domains]
  result [expr {$broken eq "" && $length > 0 && $domains eq [list $domain]}] \
    "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] in $domain ($length flops, $inversions inversions, clocks $domains$gated $broken)"
  if {$chain < 15} {
    lappend lengths $length
  }
}

set loose 0
dict for {inst used} $scan_flops {
  if {!$used} {incr loose}
}
result [expr {$loose == 0}] "every scan flop is on a chain ($loose are not)"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "the fifteen core chains differ by one flop at most ($spread)"
}

# SCAN ENABLE TREE
# Every SE pin of a flop or clock gate hangs on a tree of buffers or
# inverter pairs from scan_en, with no net wider than 100 loads.
set pending [list [[$block findBTerm scan_en] getNet] 0]
set widest 0
set enables 0
set inverted 0
while {[llength $pending] > 0} {
  lassign $pending net polarity
  set pending [lrange $pending 2 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {continue}
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [expr {[regexp {^(INV|CKINV)} $master] ? !$polarity : $polarity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {lappend pending [$output getNet] $next}
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
      incr inverted $polarity
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {incr gates}
}
set wanted [expr {[dict size $scan_flops] + $gates}]
result [expr {$enables == $wanted && $inverted == 0 && $widest <= 100}] \
  "scan_en reaches $enables of $wanted enables through buffers ($inverted inverted), at most $widest loads a net"

# ROUTING LAYERS
# Signal wires, where the DEF has any, and signal pins stay on M2 to M7.
set def [open $::env(CHECK_DEF)]
set section ""
set high_wires 0
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END)\M} $line -> word]} {
    set section [expr {$word eq "END" ? "" : $word}]
  } elseif {$section eq "NETS" && [regexp {\m(M8|M9|Pad)\M} $line]} {
    incr high_wires
  }
}
close $def
result [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires lines)"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {continue}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M2 M3 M4 M5 M6 M7}} {
        lappend high_pins [plain [$bterm getName]]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "signal pins on M2 to M7 ([lrange $high_pins 0 4])"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {continue}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {continue}
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set missing {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {$layer ni $supply_layers} {lappend missing $layer}
}
result [expr {[llength $missing] == 0}] "power straps on M1, M2 and M5 to M9 ($supply_layers)"

set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {continue}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
result [expr {[lsort -unique $supply_pins] eq {M9}}] "supply pins on M9 alone ([lsort -unique $supply_pins])"

finish
