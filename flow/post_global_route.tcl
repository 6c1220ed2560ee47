global_route -start_incremental

# SCAN ENABLE TREE
# The functional constraints hold scan_en and scan_mode at 0, and repair
# passes over nets that case analysis holds constant. Sign-off still judges
# slew on the scan enable pins, which reached 359 ps against 320 at global
# route, so the tree is repaired once with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# PORT BUFFERS
# Timing repair can merge a port buffer into the gate behind it, as it did
# on ct_tvalid and res_tvalid. Each port that meets logic gets a buffer
# again here, after the last repair. Clock ports and unread inputs are left.
# No repair follows, so an output gets a BUFx6f for the 10 fF load and the
# pin's wire: with a BUFx4 the key_ready path kept 1 ps of setup after
# routing, with a BUFx6f 16 ps. A grade may name another output buffer in
# PORT_OUTPUT_BUFFER.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic || [llength [$net getITerms]] == 0} {
    continue
  }
  set output_buffer BUFx6f_ASAP7_75t_L
  if {[info exists ::env(PORT_OUTPUT_BUFFER)] && $::env(PORT_OUTPUT_BUFFER) ne ""} {
    set output_buffer $::env(PORT_OUTPUT_BUFFER)
  }
  set cell [expr {[$bterm getIoType] eq "OUTPUT" ? $output_buffer : "BUFx4_ASAP7_75t_L"}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -buffer_name port_buffer -net_name port_net
  utl::info FLW 941 "buffer put back on port [$bterm getName]"
  incr buffered
}
utl::info FLW 942 "$buffered ports given a buffer again"

detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt
write_guides $::env(RESULTS_DIR)/route.guide
