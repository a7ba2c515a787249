# LIBRARIES AND DATABASE
foreach lib $::env(MVF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MVF_ODB)

# CONSTRAINTS
# The model SDC has no set_driving_cell, because write_timing_model would
# count the port's driver into every arc and the chain top would see the
# block's hold as better than it is.
set ::clock_tree_built 1
read_sdc $::env(MVF_VIEW_SDC)
read_spef $::env(MVF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name $::env(MVF_LIBRARY_NAME) $::env(MVF_LIBERTY)
if {[info exists ::env(MVF_LEF)] && $::env(MVF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(MVF_LEF)
}
