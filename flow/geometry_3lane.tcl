# COLUMN WIDTHS
set macro_width   16.72
set west_strip    14.0     ;# key port registers and ingress
set pin_channel   14.0     ;# between two facing pin edges
set east_strip    14.0     ;# ct and res port registers
set lane2_channel 24.74    ;# lane 2's rows between its twiddle table and its scratch
set lane2_band    14.0     ;# rows at the centre line left to the bank buses of lanes 0 and 1

# CORE BOX
set geometry_block [ord::get_db_block]
set geometry_dbu   [$geometry_block getDbUnitsPerMicron]
set geometry_core  [$geometry_block getCoreArea]
set core_left      [expr {[$geometry_core xMin] / double($geometry_dbu)}]
set core_bottom    [expr {[$geometry_core yMin] / double($geometry_dbu)}]
set core_right     [expr {[$geometry_core xMax] / double($geometry_dbu)}]
set core_top       [expr {[$geometry_core yMax] / double($geometry_dbu)}]
set core_centre_x  [expr {($core_left + $core_right) / 2.0}]
set core_centre_y  [expr {($core_bottom + $core_top) / 2.0}]

# MACRO COLUMNS
# Left edges. The scratch column follows the west strip. Lane 2's columns and
# the banks are set from the east edge, so the zone of lanes 0 and 1 takes
# what is left. The twist tables and lane 2's twiddle table stand back to
# back, and so do lane 2's scratch and twist tables and the first digit
# banks, and the second digit banks and the first result banks.
set column_scratch  [expr {$core_left + $west_strip}]
set column_result2  [expr {$core_right - $east_strip - $macro_width}]
set column_result0  [expr {$column_result2 - $pin_channel - $macro_width}]
set column_digit2   [expr {$column_result0 - $macro_width}]
set column_digit0   [expr {$column_digit2 - $pin_channel - $macro_width}]
set column_lane2    [expr {$column_digit0 - $macro_width}]
set column_twiddle2 [expr {$column_lane2 - $lane2_channel - $macro_width}]
set column_twist    [expr {$column_twiddle2 - $macro_width}]
set column_twiddle  [expr {$column_twist - $pin_channel - $macro_width}]

# LANE LOGIC
set lane_left   [expr {$column_scratch + $macro_width}]
set lane_right  $column_twist
set lane2_left  $column_twiddle2
set lane2_right $column_lane2
