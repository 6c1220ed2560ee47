# SCAN ENABLE DRIVERS
# The scan enable tree is built at global route, where its pins read under
# 288 ps. After routing, three of them behind a BUFx2 with 89 um of wire
# reached 327 ps at the slow corner, over the limit of 320. The LVT buffers
# of drive 2 and 3 in the tree take their SLVT twins here. A twin has the
# same outline and pins, so the routes stay as they are.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set swapped 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^BUFx[0-9]} $master]} {
      continue
    }
    if {[regexp {^(BUFx[23])_ASAP7_75t_L$} $master -> size]} {
      set twin [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        utl::error FLW 951 "no SLVT twin of $master"
      }
      $inst swapMaster $twin
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
utl::info FLW 952 "$swapped scan enable buffers swapped to SLVT"

# HOLD ECO
# A grade that sets ECO_HOLD_MARGIN repairs the hold misses that routing left, on the routed wires.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  source [file join [file dirname [info script]] eco_hold.tcl]
}
