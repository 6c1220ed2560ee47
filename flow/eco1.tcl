# ECO 1 ON THE RELEASED ROUTED DATABASE
# STATUS.STOPPED and revision 1 in ID, as the patch in eco/ gives them in RTL. Both changes are combinational: each
# adds one term to the next-state function of a register that already exists, so no register, scan stage or clock
# pin changes. Every register that the new gates read is a flop with only an inverted output, so the gates read
# inverted values. The start database is the final database of the flow variant ECO_START_VARIANT; the edited
# database is written as this variant's 6_1_fill.odb, from which the flow's final report and GDS merge make the
# final views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_START_VARIANT)/6_final.odb ../$::env(ECO_START_VARIANT)/6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# REGISTERS BY RTL NAME
# A register keeps its RTL name up to the cell suffix that synthesis appends ("$_DFF_P_" and the like).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]+)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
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

# FABRIC RESET
# The fabric domain's synchronous reset is ahb_hresetn itself, through the buffers and inverters of its tree. The
# tree's net of the asked polarity whose nearest load lies closest to the given point is returned.
proc eco_reset_net {port polarity point} {
  set net [[$::block findBTerm $port] getNet]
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
    utl::error FLW 973 "ECO: no net of polarity $polarity in the tree of $port"
  }
  return $best
}

# GATES
# Each gate: name, cell, and its inputs as pin and source. A source is a register's inverted value (qn NAME), the
# output of a gate made before it (gate NAME), the fabric reset (reset), or the net that drove a register's D pin
# before the ECO (d NAME). The last gate of each group drives that register's D pin.
set cells_vt L
set stopped_gates {
  {eco_stop_idle  INVx1  {A {qn u_sequencer.idle_q}}}
  {eco_stop_seq   AND2x2 {A {qn u_sequencer.decomp_enable_q} B {gate eco_stop_idle}}}
  {eco_stop_dec   AND4x1 {A {qn u_decomposer.enable_q} B {qn u_decomposer.ready_q}
                          C {qn u_decomposer.in_ready} D {qn u_decomposer.start_q}}}
  {eco_stop_reg   AND4x1 {A {qn u_core_regs.u_run_sync.sync} B {qn u_cdc.core_capture[107]}
                          C {qn u_cdc.core_capture[106]} D {gate eco_stop_dec}}}
  {eco_stop_bit   AO21x1 {A1 {gate eco_stop_reg} A2 {gate eco_stop_seq} B {d u_core_regs.answer_data[4]}}}
}
set id_gates {
  {eco_id_addr0   AND4x1 {A {qn u_ahb_slave.address[0]} B {qn u_ahb_slave.address[1]}
                          C {qn u_ahb_slave.address[2]} D {qn u_ahb_slave.address[3]}}}
  {eco_id_addr1   AND4x1 {A {qn u_ahb_slave.address[4]} B {qn u_ahb_slave.address[5]}
                          C {qn u_ahb_slave.address[6]} D {qn u_ahb_slave.address[7]}}}
  {eco_id_addr2   AND4x1 {A {qn u_ahb_slave.address[8]} B {qn u_ahb_slave.address[9]}
                          C {qn u_ahb_slave.address[10]} D {qn u_ahb_slave.address[11]}}}
  {eco_id_addr3   AND4x1 {A {qn u_ahb_slave.address[12]} B {qn u_ahb_slave.address[13]}
                          C {qn u_ahb_slave.address[14]} D {qn u_ahb_slave.address[15]}}}
  {eco_id_addr    AND4x1 {A {gate eco_id_addr0} B {gate eco_id_addr1} C {gate eco_id_addr2} D {gate eco_id_addr3}}}
  {eco_id_size_n  NAND2x1 {A {qn u_ahb_slave.size[0]} B {qn u_ahb_slave.size[2]}}}
  {eco_id_size    NOR2x1 {A {qn u_ahb_slave.size[1]} B {gate eco_id_size_n}}}
  {eco_id_state_n NAND2x1 {A {qn u_ahb_slave.state[1]} B {qn u_ahb_slave.state[2]}}}
  {eco_id_state   NOR2x1 {A {qn u_ahb_slave.state[0]} B {gate eco_id_state_n}}}
  {eco_id_read    AND4x1 {A {gate eco_id_addr} B {gate eco_id_size} C {gate eco_id_state} D {qn u_ahb_slave.write}}}
  {eco_id_bit     AO21x1 {A1 {gate eco_id_read} A2 reset B {d u_ahb_slave.read_out[4]}}}
}
set eco_targets {eco_stop_bit u_core_regs.answer_data[4] eco_id_bit u_ahb_slave.read_out[4]}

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
set nets_before [eco_net_pins]

# FILLERS
# The flow fills every free site, so the fill is taken out while the new gates are legalized and put back after,
# each filler at its own place and with its own name unless a new gate now covers it. Gaps that are left beside the
# new gates get new fillers.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 974 "ECO: [llength $fillers] fillers taken out"

# NEW GATES
# A gate is placed first at the centre of the cells that it joins, then legalized.
set gate_points [dict create]
set gate_nets [dict create]
set old_d [dict create]
foreach {gate register} $eco_targets {
  set d_iterm [[eco_register $register] findITerm D]
  dict set old_d $register [$d_iterm getNet]
}

foreach gate [concat $stopped_gates $id_gates] {
  lassign $gate name cell pins
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$cells_vt]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $output_net
  dict set gate_nets $name ${name}_y
  set xs {}
  set ys {}
  foreach {pin source} $pins {
    switch -- [lindex $source 0] {
      qn {
        set register [lindex $source 1]
        set net [eco_inverted $register]
        lassign [eco_center [eco_register $register]] x y
      }
      gate {
        set net [$block findNet [dict get $gate_nets [lindex $source 1]]]
        lassign [dict get $gate_points [lindex $source 1]] x y
      }
      d {
        set register [lindex $source 1]
        set net [dict get $old_d $register]
        lassign [eco_center [eco_register $register]] x y
      }
      reset {
        set net ""
        set x ""
      }
    }
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
    if {$x ne ""} {
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set gate_points $name [list $x $y]
  foreach {pin source} $pins {
    if {$source eq "reset"} {
      set reset_net [eco_reset_net ahb_hresetn 1 [list $x $y]]
      [$inst findITerm $pin] connect $reset_net
      utl::info FLW 975 "ECO: $name/$pin on fabric reset net [$reset_net getName]"
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each group's last gate takes over the D pin of its register.
foreach {gate register} $eco_targets {
  set d_iterm [[eco_register $register] findITerm D]
  $d_iterm disconnect
  $d_iterm connect [$block findNet [dict get $gate_nets $gate]]
}

# LEGALIZATION
# Every cell of the start database is held while the new gates find legal sites.
set held {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach gate [concat $stopped_gates $id_gates] {
  set name [lindex $gate 0]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [dict get $gate_points $name] x0 y0
  utl::info FLW 976 [format "ECO: %-15s %-16s at (%.3f, %.3f) um, %.1f um from its first place" $name \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}

# FILL AGAIN
set new_boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend new_boxes [$inst getBBox]
  }
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
utl::info FLW 977 "ECO: $restored fillers put back, [llength $displaced] displaced by new gates: [join $displaced { }]"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect

# ROUTING OF THE TOUCHED NETS
# Nets whose pins changed lose their wires and are routed again. No start cell moved.
set nets_after [eco_net_pins]
set rerouted {}
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
utl::info FLW 978 "ECO: [llength $rerouted] nets routed again: [join $rerouted { }]"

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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
