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

# PIN CHANNEL REGIONS
# Each macro's read register and read clock gate are held in the channel
# that its pins face. Left free, the placer pulls them toward the far
# reader, and the read data then has to cross the macro on the few tracks
# above it. The regions keep other cells out until the clock tree step
# removes them, so the gates that drive the macro inputs join them too.
set channels {
  scratch scratch twist
  digit0  digit0  digit2
  result0 result0 result2
}
set column_order {scratch twist twiddle digit0 digit2 result0 result2}
set channel_of [dict create]
foreach half {north south} {
  foreach {channel west east} $channels {
    set left [expr {[set column_$west] + $macro_width}]
    set right [set column_$east]
    set members {}
    foreach {path master column macro_half pins} $macros {
      if {$macro_half ne $half || $column ni [list $west $east]} {
        continue
      }
      set wrapper [string range $path 0 end-[string length .u_macro]]
      set macro [dict get $found $path]
      set bottom [expr {[[$macro getBBox] yMin] / double($dbu)}]
      set top [expr {[[$macro getBBox] yMax] / double($dbu)}]
      foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first $wrapper. $name] == 0 && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
          lappend members $inst
        }
      }

      # The bank port multiplexers, two gates deep behind each bank input.
      # A lane drives its own SRAM inputs straight from its logic, which
      # stays in the lane.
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
    set group [odb::dbGroup_create $region channel_${channel}_$half]
    foreach inst $members {
      $group addInst $inst
      dict set channel_of $inst [list [lsearch $column_order $west] $group]
    }
    utl::info FLW 904 "[llength $members] cells held in channel_${channel}_$half"
  }
}

# READ MULTIPLEXERS
# A gate that merges bank read data from one channel joins that channel, up
# to three gates deep. A gate that merges the digit and result channels
# joins the digit channel, which is nearer the lane, so each lane's bank
# reads cross the digit bank column as one bus instead of one per bank.
# The scratch and twist read words feed the lane's arithmetic directly, so
# the gates behind them stay in the lane. Held in the scratch channel, the
# twiddle multiplier's first gates sent their partial products back across
# the twist and twiddle columns, several nets for each read bit.
set frontier {}
set lane_side [dict create]
dict for {inst entry} $channel_of {
  if {[lindex $entry 0] >= [lsearch $column_order digit0]} {
    lappend frontier $inst
  } else {
    dict set lane_side $inst 1
  }
}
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
  dict for {gate sources} $candidates {
    set sources [lsort -unique -index 0 -integer $sources]
    set first [lindex $sources 0]

    # A gate that also takes the scratch channel stays with the lane between them.
    set scratch_input 0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && [dict exists $lane_side [$driver getInst]]} {
          set scratch_input 1
        }
      }
    }
    if {$scratch_input} {
      continue
    }
    [lindex $first 1] addInst $gate
    dict set channel_of $gate $first
    lappend frontier $gate
  }
  utl::info FLW 905 "[llength $frontier] read multiplexer gates of level [expr {$level + 1}] held in channels"
}

# LANE REGIONS
# Each lane is held in its own half of the zone between the twiddle tables
# and the first digit banks, next to its SRAMs and its digit banks. Left
# free, the placer spread both lanes over the whole core, so that lane 0's
# multipliers sat in the south half and paths ran 190 ps long. The rows
# below the twiddle tables stay out of the zone: lane cells there drew the
# scratch traffic into the lowest part of the twist column.
set zone_boxes {
  north {lane_left core_centre_y lane_right core_top}
  south {lane_left core_bottom lane_right core_centre_y}
}

foreach lane {0 1} half {north south} {
  set region [odb::dbRegion_create $block lane_$lane]
  foreach {box_half corners} $zone_boxes {
    if {$box_half ne $half} {
      continue
    }
    set box {}
    foreach corner $corners {
      lappend box [expr {round([set $corner] * $dbu)}]
    }
    odb::dbBox_create $region {*}$box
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
  utl::info FLW 906 "$count cells of lane $lane held in the $half lane zone"
}

# CORRIDOR LOGIC
# The MAC combiner and the sequencer are held in the corridor between the
# digit and result banks, next to the result channels that the combiner
# writes. Left free, they settled in the west corridor, where the scratch
# channels' traffic to the lanes already runs.
set macro_height 84.0
set corridor_bottom [expr {$core_bottom + $macro_height}]
set corridor_top [expr {$core_top - $macro_height}]
set region [odb::dbRegion_create $block corridor]
odb::dbBox_create $region [expr {round($column_digit0 * $dbu)}] [expr {round($corridor_bottom * $dbu)}] \
  [expr {round(($column_result2 + $macro_width) * $dbu)}] [expr {round($corridor_top * $dbu)}]
set group [odb::dbGroup_create $region corridor]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[$inst getGroup] eq "NULL" && [regexp {^(u_mac_combine|u_sequencer)\.} $name]} {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 907 "$count cells of the MAC combiner and sequencer held in the corridor"


# KEY STREAM PORT REGISTERS
# A grade that sets KEY_PORT_MARGIN holds the key stream's first registers, the key_ready register and the west
# clock gate in the west strip beside the key stream pins, which its footprint fixes before this step, so that
# they and their hold buffers stay out of the west corridor that the lanes' and the AHB traffic use. The region
# spans the pins' rows and KEY_PORT_MARGIN um above and below them.
if {[info exists ::env(KEY_PORT_MARGIN)] && $::env(KEY_PORT_MARGIN) ne ""} {
  set pin_rows {}
  foreach bterm [$block getBTerms] {
    if {![string match key_* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] > [$geometry_core xMin]} {
      utl::error FLW 908 "key stream pin [$bterm getName] is not placed on the west edge"
    }
    lappend pin_rows [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set margin [expr {round($::env(KEY_PORT_MARGIN) * $dbu)}]
  set region [odb::dbRegion_create $block key_ports]
  odb::dbBox_create $region [$geometry_core xMin] [expr {[tcl::mathfunc::min {*}$pin_rows] - $margin}] \
    [expr {round($column_scratch * $dbu)}] [expr {[tcl::mathfunc::max {*}$pin_rows] + $margin}]
  set group [odb::dbGroup_create $region key_ports]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_key_ingress\.(in_data\[[0-9]+\]|in_valid|in_last|ready_q)\$|^u_key_ingress\.u_west_gate\.} $name]} {
      if {[$inst getGroup] ne "NULL"} {
        utl::error FLW 909 "$name is already held in [[$inst getGroup] getName]"
      }
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 910 "$count key stream port registers and clock gate cells held beside the key stream pins"
}
