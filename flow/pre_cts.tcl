# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is well under the
# platform's single clock figure.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, which reaches
# them far earlier than the flops. Their clock pins are taken off the net
# here and hung on leaves of the register tree after it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "[$inst getName] has no clock"
  }
  odb::dbStringProperty_create $inst sram_clock_net [$net getName]
  $pin disconnect
}

# PIN CHANNEL REGIONS
# The channels are opened to all cells, so that the hold buffers of the
# macro inputs can be placed next to the pins.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
