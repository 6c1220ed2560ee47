set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)

# DESIGN
# One corner a session: with several corners loaded, every view would take the slow clock-to-output.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# The kit has one set of extraction rules, with one process corner in it, so the slow session extracts and every
# corner reads the same SPEF. The cut resistances are those of the database, which the flow took from the kit.
if {$::env(VIEW_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# With views set the SDC leaves out the input driver, which the model would add to every arc, and the input slew
# becomes an index of the model's tables instead.
set ::clock_tree_built 1
set ::views 1
read_sdc $::env(VIEW_SDC)

# The model's arcs and clock tree groups take the propagated tree. It leaves a source latency out, and an ideal
# network latency would replace the tree, so the clocks must stay propagated and carry no latency.
set_propagated_clock [all_clocks]

# The model keeps no exception with -to, so the reset release into key_ready, ct_tready and res_tvalid would
# bind them in one cycle instead of the two of the SDC (-87 ps on res_tvalid at SS). The synchronizer's last
# stage is taken out of the model, and sign-off times that path flat.
set_disable_timing [get_cells u_reset_sync.stage2*]

# VIEWS
write_timing_model -library_name ilex_epu_$corner -cell_name ilex_epu $::env(VIEW_LIBERTY_OUT)
if {$::env(VIEW_EXTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
