source [file join [file dirname [info script]] geometry_3lane.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY INSTANCE PATH
# Lane 0 takes the north half and lane 1 the south half of the west zone,
# lane 2 the full height between the twist tables and the digit banks. Each
# entry gives the path, the master, the column, the half and the edge that
# holds the pins.
set macros {
  g_lane[0].u_lane.u_scratch.u_macro    fakeram_256x128 scratch  north east
  g_lane[0].u_lane.u_twiddle.u_macro    fakeram_256x64  twiddle  north east
  g_lane[0].u_lane.u_twist.u_macro      fakeram_256x128 twist    north west
  g_lane[2].u_lane.u_twiddle.u_macro    fakeram_256x64  twiddle2 north east
  g_lane[2].u_lane.u_scratch.u_macro    fakeram_256x128 lane2    north west
  u_bank_array.g_bank[0].u_sram.u_macro fakeram_256x128 digit0   north east
  u_bank_array.g_bank[2].u_sram.u_macro fakeram_256x128 digit2   north west
  u_bank_array.g_bank[4].u_sram.u_macro fakeram_256x128 result0  north east
  u_bank_array.g_bank[6].u_sram.u_macro fakeram_256x128 result2  north west
  g_lane[1].u_lane.u_scratch.u_macro    fakeram_256x128 scratch  south east
  g_lane[1].u_lane.u_twiddle.u_macro    fakeram_256x64  twiddle  south east
  g_lane[1].u_lane.u_twist.u_macro      fakeram_256x128 twist    south west
  g_lane[2].u_lane.u_twist.u_macro      fakeram_256x128 lane2    south west
  u_bank_array.g_bank[1].u_sram.u_macro fakeram_256x128 digit0   south east
  u_bank_array.g_bank[3].u_sram.u_macro fakeram_256x128 digit2   south west
  u_bank_array.g_bank[5].u_sram.u_macro fakeram_256x128 result0  south east
  u_bank_array.g_bank[7].u_sram.u_macro fakeram_256x128 result2  south west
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

# PIN CHANNEL REGIONS
# Each macro's read register and read clock gate are held in the channel
# that its pins face, and so are the bank port multiplexers two gates deep
# behind each bank input. The twiddle and twist tables of lanes 0 and 1
# share the twist channel. Lane 2's tables face its own rows, which its
# lane zone holds. The regions keep other cells out until the clock tree
# step removes them.
set channels {
  twist   twiddle twist
  digit0  digit0  digit2
  result0 result0 result2
}
set column_order {scratch twiddle twist twiddle2 lane2 digit0 digit2 result0 result2}
set channel_of [dict create]
set channel_box [dict create]
foreach half {north south} {
  foreach {channel west east} $channels {
    set left [expr {[set column_$west] + $macro_width}]
    set right [set column_$east]
    set bottom $core_top
    set top $core_bottom
    set members {}
    foreach {path master column macro_half pins} $macros {
      if {$macro_half ne $half || $column ni [list $west $east]} {
        continue
      }
      set wrapper [string range $path 0 end-[string length .u_macro]]
      set macro [dict get $found $path]
      set bottom [expr {min($bottom, [[$macro getBBox] yMin] / double($dbu))}]
      set top [expr {max($top, [[$macro getBBox] yMax] / double($dbu))}]
      foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first $wrapper. $name] == 0 && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
          lappend members $inst
        }
      }

      # The bank port multiplexers. A lane's own gates stay in the lane,
      # because every lane's write bus feeds the banks of both halves.
      set inputs {}
      foreach iterm [expr {[string match u_bank_array.* $path] ? [$macro getITerms] : {}}] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $inputs {
          foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {[$iterm isOutputSignal] && ![regexp {^(SDF|DFF|ICG|TAP)} [[$gate getMaster] getName]]
                && ![string match {g_lane\[*} [string map {\\ ""} [$gate getName]]]
                && [lsearch -exact $members $gate] < 0} {
              lappend members $gate
              foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                  lappend next [$input getNet]
                }
              }
            }
          }
        }
        set inputs $next
      }
    }
    set region [odb::dbRegion_create $block channel_${channel}_$half]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    dict set channel_box $channel,$half [list $left $bottom $right $top]
    set group [odb::dbGroup_create $region channel_${channel}_$half]
    foreach inst $members {
      $group addInst $inst
      dict set channel_of $inst [list [lsearch $column_order $west] $half $group]
    }
    utl::info FLW 904 "[llength $members] cells held in channel_${channel}_$half"
  }
}

# CORRIDOR REGIONS
# Between the two rows of banks, the digit corridor lies under the first
# digit banks and the digit channel, and the result corridor runs from the
# second digit banks to the last result banks. Each holds the read
# multiplexers that merge the north and south banks of its channel. The
# MAC combiner, the sequencer and the decomposer are held in the result
# corridor, next to the channels that they write. The corridor west of the
# digit banks stays open for the lanes' bank buses. Held from the first
# digit banks on, the combiner settled at the mouth of the digit channel,
# where global routing then overflowed most. Left free, the decomposer
# found no room beside the recombiner in the east strip and spread west
# into the corridor rows that the lanes' buses use.
set macro_height 84.0
set corridor_bottom [expr {$core_bottom + $macro_height}]
set corridor_top [expr {$core_top - $macro_height}]
set corridor_boxes [list \
  digit [list $column_digit0 $corridor_bottom $column_digit2 $corridor_top] \
  result [list $column_digit2 $corridor_bottom [expr {$column_result2 + $macro_width}] $corridor_top]]
set corridor_group [dict create]
foreach {corridor corners} $corridor_boxes {
  set region [odb::dbRegion_create $block corridor_$corridor]
  odb::dbBox_create $region {*}[lmap corner $corners {expr {round($corner * $dbu)}}]
  dict set corridor_group $corridor [odb::dbGroup_create $region corridor_$corridor]
}

# READ MULTIPLEXERS
# At three lanes every lane reads all eight banks, and synthesis puts most
# of each lane's read multiplexer into the lane itself. A gate that merges
# bank read data from one channel joins that channel, up to three gates
# deep, so that each lane takes one read word from the banks. Left in the
# lanes, these gates drew every digit bank's read word into all three lane
# zones. A gate that merges the digit and result channels goes with the
# digit channel, which is nearer the lanes. A gate that merges the north
# and south halves of a channel joins that channel's corridor. Held in the
# digit channel halves, the three lanes' merges overflowed the channel at
# the digit banks' pin edges.
set frontier {}
set lane_side [dict create]
dict for {inst entry} $channel_of {
  if {[lindex $entry 0] >= [lsearch $column_order digit0]} {
    lappend frontier $inst
  } else {
    dict set lane_side $inst 1
  }
}
set corridor_of [dict create [lsearch $column_order digit0] digit [lsearch $column_order result0] result]
for {set level 0} {$level < 3} {incr level} {
  set candidates [dict create]
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [dict exists $channel_of $gate]
            || [regexp {^(SDF|DFF|ICG|TAP|fakeram)} [[$gate getMaster] getName]]} {
          continue
        }
        dict lappend candidates $gate [dict get $channel_of $inst]
      }
    }
  }
  set frontier {}
  set merged 0
  dict for {gate sources} $candidates {
    set column [tcl::mathfunc::min {*}[lmap source $sources {lindex $source 0}]]
    set nearest [lsearch -all -inline -index 0 -integer $sources $column]

    # A gate that also takes a table channel stays with the lane.
    set table_input 0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && [dict exists $lane_side [$driver getInst]]} {
          set table_input 1
        }
      }
    }
    if {$table_input} {
      continue
    }

    set chosen [lindex $nearest 0]
    if {[llength [lsort -unique [lmap source $nearest {lindex $source 1}]]] > 1} {
      set chosen [list $column corridor [dict get $corridor_group [dict get $corridor_of $column]]]
      incr merged
    }
    [lindex $chosen 2] addInst $gate
    dict set channel_of $gate $chosen
    lappend frontier $gate
  }
  utl::info FLW 905 "[llength $frontier] read multiplexer gates of level [expr {$level + 1}] held, $merged of them in the corridors"
}

# LANE REGIONS
# Lanes 0 and 1 are held in the north and south halves of the zone between
# the scratch and twist tables, the rows below their twiddle tables and the
# twist channel below its region included. Lane 2 is held in its columns
# between the twist tables and the digit banks, round its twiddle table,
# except for a band of rows at the centre line. The bank buses and MAC
# partial sums of lanes 0 and 1 cross lane 2's columns there, between the
# two rows of macros, and with lane 2 over the full height they overflowed
# the global route in that band. Each lane's share of the key ingress goes
# with it.
set twist_bottom [lindex [dict get $channel_box twist,north] 1]
set twist_top [lindex [dict get $channel_box twist,south] 3]
set twist_left [lindex [dict get $channel_box twist,north] 0]
set zone_boxes [list \
  0 [list $lane_left $core_centre_y $twist_left $core_top] \
  0 [list $twist_left $core_centre_y $lane_right $twist_bottom] \
  1 [list $lane_left $core_bottom $twist_left $core_centre_y] \
  1 [list $twist_left $twist_top $lane_right $core_centre_y] \
  2 [list $lane2_left $core_bottom $lane2_right [expr {$core_centre_y - $lane2_band / 2.0}]] \
  2 [list $lane2_left [expr {$core_centre_y + $lane2_band / 2.0}] $lane2_right $core_top]]

foreach lane {0 1 2} {
  set region [odb::dbRegion_create $block lane_$lane]
  foreach {box_lane corners} $zone_boxes {
    if {$box_lane == $lane} {
      odb::dbBox_create $region {*}[lmap corner $corners {expr {round($corner * $dbu)}}]
    }
  }
  set group [odb::dbGroup_create $region lane_$lane]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "g_lane\[$lane\]." $name] == 0 || [string first "u_key_ingress.g_lane\[$lane\]." $name] == 0} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 906 "$count cells of lane $lane held in its lane zone"
}

# CORRIDOR LOGIC
set group [dict get $corridor_group result]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[$inst getGroup] eq "NULL" && [regexp {^(u_mac_combine|u_sequencer|u_decomposer)\.} $name]} {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 907 "$count cells of the MAC combiner, sequencer and decomposer held in the result corridor"
