# one corner's timing view of a laid-out tile, and its abstract; the constraints leave out the drivers
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)
if {$::env(FLOW_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
if {[info exists ::env(FLOW_SPEF)] && [file exists $::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(FLOW_TREE)} { set_propagated_clock [all_clocks] }

# the model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(FLOW_LIBRARY) $::env(FLOW_LIB)
if {[info exists ::env(FLOW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
