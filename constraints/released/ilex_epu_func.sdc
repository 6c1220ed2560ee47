# CORE PERIOD
# The core clock's period in ps: 680 for release 1.0, and the grade's period where a sign-off mode's variables or the
# environment give CORE_PERIOD_PS (625 for the 1.6 GHz grade). Every bound below that is one core period or half of one
# follows it; the port budgets in picoseconds do not.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 680
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup 20 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Once the tree is built every clock is timed as propagated, so the port budgets below can follow the registers' mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock gates' test enables and the reset synchronizer bypass are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the core reset reaches the logic only through the synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# ENVIRONMENT
# Timing views for integration are written with views set, and leave the driver out because the timing model
# would add its delay to every arc.
if {![info exists ::views] || !$::views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load -pin_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# CORE RESET
# core_rst_n is asserted asynchronously and released through the reset synchronizer, so it gets a bound of one core period instead of an input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The assertion of core_rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# The synchronized reset gates key_ready, ct_tready and res_tvalid. The register at each gate's other input is cleared by the same reset, so it is still 0 in the cycle after the release, and the release reaches these ports one cycle later. The testbench checks that they are low in that cycle.
set_multicycle_path -setup 2 -from [get_cells u_reset_sync.stage2*] -to [get_ports {key_ready ct_tready res_tvalid}]
# Hold is checked at the launch edge, as without the multicycle path.
set_multicycle_path -hold 1 -from [get_cells u_reset_sync.stage2*] -to [get_ports {key_ready ct_tready res_tvalid}]

# CLOCK CROSSINGS
# Core to fabric paths end in two-flop synchronizers or in registers whose payload the handshake holds stable, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core paths end in synchronizers or held payload registers as well. Revision 0's layouts were built with one fabric period on all of them. Sign-off times every level with the functional constraints, which give these paths one core period and only ahb_hresetn one fabric period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# key stream, west edge
set_input_delay {*}$core -max 440 [get_ports {key_valid key_data[*] key_last}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_data[*] key_last}]
set_output_delay {*}$core -max 440 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# ciphertext and result streams, east edge
set_input_delay {*}$core -max 300 [get_ports {ct_tvalid ct_tdata[*] ct_tlast res_tready}]
set_input_delay {*}$core -min 0 [get_ports {ct_tvalid ct_tdata[*] ct_tlast res_tready}]
set_output_delay {*}$core -max 340 [get_ports {ct_tready res_tvalid res_tdata[*] res_tlast}]
set_output_delay {*}$core -min 0 [get_ports {ct_tready res_tvalid res_tdata[*] res_tlast}]

# core scan chains, south edge
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# The scan pins carry no functional data, so they take half a core period, as in shift mode.
set_input_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# FAB_CLK PORTS
set fabric [at_mean_arrival fab_clk]

# AHB-Lite slave and interrupt, north edge
set_input_delay {*}$fabric -max 690 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 690 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# fabric scan chain, north edge
set_input_delay {*}$fabric -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
