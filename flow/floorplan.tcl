source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY INSTANCE PATH
# Lane 0 and its banks take the north half, lane 1 the south half. Each entry
# gives the path, the master, the column and the edge that holds the pins.
set macros {
  g_lane[0].u_lane.u_scratch.u_macro  fakeram_256x128 scratch north east
  g_lane[0].u_lane.u_twist.u_macro    fakeram_256x128 twist   north west
  g_lane[0].u_lane.u_twiddle.u_macro  fakeram_256x64  twiddle north east
  u_bank_array.g_bank[0].u_sram.u_macro fakeram_256x128 digit0  north east
  u_bank_array.g_bank[2].u_sram.u_macro fakeram_256x128 digit2  north west
  u_bank_array.g_bank[4].u_sram.u_macro fakeram_256x128 result0 north east
  u_bank_array.g_bank[6].u_sram.u_macro fakeram_256x128 result2 north west
  g_lane[1].u_lane.u_scratch.u_macro  fakeram_256x128 scratch south east
  g_lane[1].u_lane.u_twist.u_macro    fakeram_256x128 twist   south west
  g_lane[1].u_lane.u_twiddle.u_macro  fakeram_256x64  twiddle south east
  u_bank_array.g_bank[1].u_sram.u_macro fakeram_256x128 digit0  south east
  u_bank_array.g_bank[3].u_sram.u_macro fakeram_256x128 digit2  south west
  u_bank_array.g_bank[5].u_sram.u_macro fakeram_256x128 result0 south east
  u_bank_array.g_bank[7].u_sram.u_macro fakeram_256x128 result2 south west
}

# The netlist escapes the generate scopes, so names are compared without backslashes.
set found [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set found [string map {\\ ""} [$inst getName]] $inst
  }
}
if {[dict size $found] != [expr {[llength $macros] / 5}]} {
  utl::error FLW 901 "found [dict size $found] macros, the floorplan places [expr {[llength $macros] / 5}]"
}

# The south half is the reference. The north half is its mirror about the
# centre line, so its macros are flipped in y as well.
set orientation {
  south,west R0
  south,east MY
  north,west MX
  north,east R180
}

foreach {path master column half pins} $macros {
  if {![dict exists $found $path]} {
    utl::error FLW 902 "no macro at $path"
  }
  set inst [dict get $found $path]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 903 "$path is [[$inst getMaster] getName], not $master"
  }

  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [set column_$column]
  if {$half eq "north"} {
    set y [expr {$core_top - $height}]
  } else {
    set y $core_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientation $half,$pins]
  $inst setPlacementStatus FIRM
}
