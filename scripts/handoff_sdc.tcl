set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set written $::env(HANDOFF_SDC_OUT).raw

# DESIGN
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The implementation SDC measures the tree once it is built, and names the register nearest the mean clock
# arrival as the reference of every port budget. write_sdc keeps that register by name, so the written file
# sources nothing and needs no measurement of the tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $written

# CLEAN-UP
# The writer's header names the libraries of this session, which the file does not need.
set in [open $written]
set text [read $in]
close $in
set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# Constraints of ilex_epu in mode $mode at $corner, written by make handoff from the implementation SDC with the"
puts $out "# routed tree. Port budgets count from the clock pin named by -reference_pin, the register nearest the mean arrival."
foreach line [split $text \n] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {[regexp {^\s*(source|read_sdc)\s} $line]} {
    error "written SDC reads another file: $line"
  }
  puts $out $line
}
close $out
file delete $written
puts "HANDOFF SDC $mode $corner written"
