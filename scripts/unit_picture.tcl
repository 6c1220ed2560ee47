# Placement picture of a layout: the SRAM macros' outlines with their names, and the standard cells of each unit
# in a colour of its own. No routing and no supply grid are drawn, so the macros and the units stay visible.
#
#   LAYOUT_DEF=... UNIT_IMAGE=out.png FLOW_HOME=... QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/unit_picture.tcl
#
# The colours are the viewer's eight highlight groups, in this order: yellow, cyan, magenta, green, red, blue,
# orange and purple (the legend that doc/floorplan.rst gives). Cells that synthesis or the layout named outside
# any unit (buffers, clock tree, hold and tie cells) stay grey.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# UNITS
# Highlight group, then the first parts of the flat names of the unit's cells.
set units [list \
  0 [list "g_lane\[0\]."] \
  1 [list "g_lane\[1\]."] \
  2 [list u_bank_array.] \
  3 [list u_key_ingress. u_decomposer.] \
  4 [list u_mac_combine.] \
  5 [list u_recombiner.] \
  6 [list u_sequencer. u_core_regs. u_reset_sync.] \
  7 [list u_ahb_slave. u_cdc.]]

# The viewer has eight groups, so with three lanes lane 2 takes the last one
# and the AHB slave and crossing share the group of the sequencer.
if {[info exists ::env(LANES)] && $::env(LANES) == 3} {
  set units [lreplace $units end-3 end \
    6 [list u_sequencer. u_core_regs. u_reset_sync. u_ahb_slave. u_cdc.] \
    7 [list "g_lane\[2\]."]]
}

proc draw {units} {
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getBBox] getDX]]
  set resolution [expr {$width / 1000.0}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set counts {}
  foreach {group patterns} $units {
    set count 0
    foreach prefix $patterns {
      foreach inst [$block getInsts] {
        # The database keeps the escapes of the flat names, which the prefixes leave out.
        set name [string map [list "\\" ""] [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $name] && [[$inst getMaster] getType] ne "BLOCK"} {
          gui::highlight_inst [$inst getName] $group
          incr count
        }
      }
    }
    if {$count == 0} {
      utl::error FLW 971 "no cell matches the unit $patterns"
    }
    lappend counts "$patterns: $count"
  }
  puts "cells highlighted by unit: [join $counts {; }]"
  save_image -resolution $resolution $::env(UNIT_IMAGE)
}

gui::show "draw [list $units]" false
