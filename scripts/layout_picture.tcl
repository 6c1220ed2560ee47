set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_def $::env(LAYOUT_DEF)

# CONGESTION
# The map comes from the open global router, run on the flow's layers with
# the flow's capacity reduction. Its rounds are capped, because the map and
# not the route is wanted here.
set congestion [info exists ::env(LAYOUT_CONGESTION)]
if {$congestion} {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_iterations 10
}

# PICTURES
proc draw {congestion} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr {$width / 1000.0}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(LAYOUT_IMAGE)

  if {$congestion} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $resolution $::env(LAYOUT_CONGESTION)
  }
}

gui::show "draw $congestion" false
