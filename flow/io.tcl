source [file join [file dirname [info script]] geometry.tcl]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# WEST EDGE
set_io_pin_constraint -region left:* -pin_names [port_names {key_valid key_ready key_data[*] key_last}]

# EAST EDGE
set_io_pin_constraint -region right:* -pin_names [port_names {ct_tvalid ct_tready ct_tdata[*] ct_tlast}]
set_io_pin_constraint -region right:* -pin_names [port_names {res_tvalid res_tready res_tdata[*] res_tlast}]

# NORTH EDGE
# The lane zone is held for the lanes, so the fabric logic is placed in the
# west strip. Its pins stay above that strip and the scratch column.
set fabric_span "top:[format %.2f [expr {$core_left + 1.0}]]-[format %.2f [expr {$column_scratch + $macro_width}]]"
set_io_pin_constraint -region $fabric_span -pin_names [port_names {ahb_* irq fab_clk scan_in[15] scan_out[15]}]

# SOUTH EDGE
# core_clk enters at the middle of the south edge, under the centre corridor.
set clock_span "bottom:[format %.2f [expr {$core_centre_x - 2.0}]]-[format %.2f [expr {$core_centre_x + 2.0}]]"
set_io_pin_constraint -region $clock_span -pin_names core_clk

set south_ports {core_rst_n scan_en scan_mode}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:* -pin_names [port_names $south_ports]
