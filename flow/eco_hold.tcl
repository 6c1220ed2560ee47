# HOLD ECO ON THE ROUTED DATABASE
# Hold is repaired at the tree and at global route against estimated wires, and the routed wires move it. On the
# 1.6 GHz grade the flow met every key stream input at global route and sign-off still found up to a dozen short
# by up to 6 ps at the fast corner once the layout was routed and extracted. This stage times the routed database
# as sign-off does: the wires are extracted with the kit's rules, the constraints are read again so that the port
# budgets count from the routed tree's mean arrival, and repair adds hold buffers where an endpoint still misses
# ECO_HOLD_MARGIN, without taking setup below ECO_SETUP_MARGIN. Cells that were already placed stay where they
# are; the new buffers are legalized around them and only the nets whose pins changed are routed again.
# Sourced at the end of the detailed route hook when ECO_HOLD_MARGIN is set.

proc eco_hold_worst {label} {
  puts "$label:"
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
}

# The extracted wires reach the timer through a SPEF, read for each corner, since the kit has one set of rules.
proc eco_hold_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The pins of every net and the place and cell of every instance, to find what the repair touched.
proc eco_hold_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list $nets $insts]
}

set eco_block [ord::get_db_block]

# TIMING OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
eco_hold_extract $::env(RESULTS_DIR)/5_2_route_before_eco.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
eco_hold_worst "routed, before the ECO"

# REPAIR
lassign [eco_hold_snapshot $eco_block] eco_nets_before eco_insts_before
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Only new and resized cells move: every other instance is held while the new ones are legalized.
set eco_held {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_insts_before $name]
      && [lindex [dict get $eco_insts_before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend eco_held $inst
  }
}
detailed_placement
foreach inst $eco_held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, and nets of cells that were added, moved or resized, lose their wires.
lassign [eco_hold_snapshot $eco_block] eco_nets_after eco_insts_after
set eco_touched [dict create]
dict for {name pins} $eco_nets_after {
  if {![dict exists $eco_nets_before $name] || [dict get $eco_nets_before $name] ne $pins} {
    dict set eco_touched $name 1
  }
}
set eco_moved 0
dict for {name state} $eco_insts_after {
  if {[dict exists $eco_insts_before $name] && [dict get $eco_insts_before $name] eq $state} {
    continue
  }
  incr eco_moved
  foreach iterm [[$eco_block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_touched [$net getName] 1
    }
  }
}
set eco_rerouted 0
foreach name [dict keys $eco_touched] {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr eco_rerouted
}
utl::info FLW 962 "hold ECO: $eco_moved cells added, moved or resized; $eco_rerouted nets routed again"
global_connect
global_route -end_incremental

# ROUTING OF THE TOUCHED NETS
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

# TIMING AFTER THE ECO
eco_hold_extract $::env(RESULTS_DIR)/5_2_route_after_eco.spef
eco_hold_worst "routed, after the ECO"

# SETUP RECOVERY
# A grade that sets ECO_SETUP_TARGET gives back setup on port inputs that the hold buffers overshot.
if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_SETUP_TARGET) ne ""} {
  source [file join [file dirname [info script]] eco_setup.tcl]
  eco_hold_worst "routed, after the setup recovery"
}
