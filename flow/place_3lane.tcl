set block [ord::get_db_block]

# CIPHERTEXT PORT BUFFERS
# The flow buffers the ports after the floorplan has formed its groups, so
# the ciphertext buffers join none, and the placer put them at the west end
# of the digit corridor, 110 um from their pins and the decomposer. Each
# buffer whose loads are all held in the result corridor joins it here, at
# the centre of its loads, and detailed placement legalizes it there.
set corridor [$block findGroup corridor_result]
if {$corridor eq "NULL"} {
  utl::error FLW 917 "no result corridor group"
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} {
      continue
    }
    set output [$buffer findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set held 1
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
        if {[[$load getInst] getGroup] ne $corridor} {
          set held 0
        }
      }
    }
    if {!$held || [llength $loads] == 0} {
      continue
    }

    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {[$load getBBox] xCenter}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {[$load getBBox] yCenter}]] / double([llength $loads]))}]
    $corridor addInst $buffer
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 918 "$moved port buffers joined the result corridor beside their loads"
