# COLUMN WIDTHS
set macro_width  16.72
set west_strip   14.0     ;# key port registers and ingress
set pin_channel  14.0     ;# between two facing pin edges
set east_strip   14.0     ;# ct and res port registers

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
# Left edges, west to east. The twist and twiddle tables stand back to back,
# and so do the second digit bank and the first result bank.
set column_scratch [expr {$core_left + $west_strip}]
set column_twist   [expr {$column_scratch + $macro_width + $pin_channel}]
set column_twiddle [expr {$column_twist + $macro_width}]
set column_result2 [expr {$core_right - $east_strip - $macro_width}]
set column_result0 [expr {$column_result2 - $pin_channel - $macro_width}]
set column_digit2  [expr {$column_result0 - $macro_width}]
set column_digit0  [expr {$column_digit2 - $pin_channel - $macro_width}]

# LANE LOGIC
set lane_left  [expr {$column_twiddle + $macro_width}]
set lane_right $column_digit0
