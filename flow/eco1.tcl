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

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
set registers [eco_find_registers]

# FABRIC RESET
# The fabric domain's synchronous reset is ahb_hresetn itself, through the buffers and inverters of its tree.
set reset_root [[$block findBTerm ahb_hresetn] getNet]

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
      set reset_net [eco_tree_net $reset_root 1 [list $x $y]]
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
set rerouted [eco_route_touched $nets_before]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
