# ECO 2 ON REVISION 1'S ROUTED DATABASE
# DONE and PRODUCT_COUNT take a finished product from the recombiner's done register itself, as the patch in eco/
# gives it in RTL, and no longer from the sequencer's copy of that register one edge later. Both registers are flops
# with only an inverted output. Every load that the copy's output drives through its buffers, other than the scan
# path to the next stage of its chain, moves to the net of the done register's inverted value nearest to it. The
# copy stays in place as a scan stage that no logic reads, so no cell is added, removed or moved. The start
# database is the final database of the flow variant ECO_START_VARIANT; the edited database is written as this
# variant's 6_1_fill.odb, from which the flow's final report and GDS merge make the final views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_START_VARIANT)/6_final.odb ../$::env(ECO_START_VARIANT)/6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
set registers [eco_find_registers]

set copy_register u_sequencer.product_done_q
set done_register u_recombiner.done_q

# LOADS BY KIND
# A load is scan when its buffers and inverters lead only to scan inputs, and functional when they lead to none.
proc eco_leaf_kinds {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "functional"}]
  }
  set kinds {}
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend kinds {*}[eco_leaf_kinds $load]
    }
  }
  return [lsort -unique $kinds]
}

set nets_before [eco_net_pins]

# MOVED LOADS
set copy_net [eco_inverted $copy_register]
set done_net [eco_inverted $done_register]
set moved 0
foreach iterm [$copy_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set load [$iterm getInst]
  set pin "[$load getName]/[[$iterm getMTerm] getName]"
  set kinds [eco_leaf_kinds $iterm]
  if {$kinds eq "scan"} {
    utl::info FLW 984 "ECO: $pin stays on [$copy_net getName] as the scan path"
    continue
  }
  if {$kinds ne "functional"} {
    utl::error FLW 985 "ECO: $pin leads to scan and functional inputs alike"
  }
  set point [eco_center $load]
  set target [eco_tree_net $done_net 1 $point]
  $iterm disconnect
  $iterm connect $target
  lassign $point x y
  utl::info FLW 986 [format "ECO: %s moved from %s to %s, load at (%.3f, %.3f) um" $pin [$copy_net getName] \
    [$target getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr moved
}
if {$moved == 0} {
  utl::error FLW 987 "ECO: no functional load on [$copy_net getName]"
}

# ROUTING OF THE TOUCHED NETS
set rerouted [eco_route_touched $nets_before]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
