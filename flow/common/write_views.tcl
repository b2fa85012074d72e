# Abstract and timing view of a partition

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Time the built tree on extracted wires, or a placed lane on estimated ones
if {$::env(VIEW_FROM) eq "placed"} {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
