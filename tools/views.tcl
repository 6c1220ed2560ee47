set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# DESIGN
# One corner a session: with several corners loaded, every view would take the slow clock-to-output.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF.
source $platform_dir/setRC.tcl
if {![file exists $view_dir/ilex_epu.spef]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/ilex_epu.spef
}
read_spef $view_dir/ilex_epu.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::views 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model would add any source latency to its arcs.
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ilex_epu_$corner $view_dir/ilex_epu_$corner.lib
if {![file exists $view_dir/ilex_epu.lef]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ilex_epu.lef
}
