# one corner's timing view of a laid-out level, and its abstract; the constraints leave out the drivers
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)
if {$::env(FLOW_TREE)} { set ::clock_tree_built 1 }

# the top's constraints set the input drivers unconditionally. the driver's delay would enter every
# arc of the view, and the chip's own driver is counted again at the chip level, so the command is
# disabled while the constraints are read
if {[info exists ::env(SDC_NO_DRIVERS)]} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(SDC_NO_DRIVERS)]} {
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
}

source $::env(FLOW_RC)
if {[info exists ::env(FLOW_SPEF)] && [file exists $::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(FLOW_TREE)} { set_propagated_clock [all_clocks] }

# a driver left in the constraints shows as a transition at its input port
if {[info exists ::env(SDC_NO_DRIVERS)]} {
    set driven [lmap port [all_inputs] { expr {[get_property $port slew_max] > 0 ? [get_name $port] : [continue]} }]
    if {[llength $driven]} {
        puts "views: [llength $driven] inputs still have a driver, [lindex $driven 0] first"
        exit 1
    }
}

# the model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(FLOW_LIBRARY) $::env(FLOW_LIB)
if {[info exists ::env(FLOW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
