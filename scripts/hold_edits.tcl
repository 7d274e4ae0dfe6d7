# hold buffers for the top's ends that timing at one corner and mode finds under a target, as buffer
# edits for the ECO stage, one in front of each such end and only there. the timing is flat, with
# every tile's netlist and parasitics, or the top's layout with the tiles by their views (EDIT_DB)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(EDIT_DB)] && $::env(EDIT_DB) ne ""} {
    read_db $::env(EDIT_DB)
    read_spef $::env(FLAT_TOP_SPEF)
} else {
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "emsplit"}]
    read_spef $::env(FLAT_TOP_SPEF)
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq [expr {[info exists ::env(FLAT_TILE)] ? $::env(FLAT_TILE) : "fit_tile"}]} { read_spef -path [get_full_name $cell] $::env(FLAT_TILE_SPEF) }
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ends of the top's own flops and its output ports; a tile's inner ends are the tile's to mend
set target $::env(EDIT_TARGET)
set cell $::env(EDIT_CELL)
set edits {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $target} continue
    set name [get_full_name $pin]
    if {[string first / $name] != [string last / $name]} continue
    set path [find_timing_paths -path_delay min -to $pin]
    lappend edits [list $name $slack [get_full_name [get_property $path startpoint]]]
}

# output ports: a buffer behind the driver of the port's net
foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack >= $target} continue
    set path [find_timing_paths -path_delay min -to $port]
    lappend edits [list [get_full_name [get_nets -of_objects $port]] $slack [get_full_name [get_property $path startpoint]]]
}

set handle [open $::env(EDIT_OUT) w]
puts $handle [format "# hold at %s in %s mode under %+.1f ps: %d ends (scripts/hold_edits.tcl)" \
    $::env(FLAT_CORNER) $::env(FLAT_MODE) $target [llength $edits]]
foreach edit [lsort -index 1 -real $edits] {
    lassign $edit name slack start
    puts $handle [format "# %+.1f ps from %s" $slack $start]
    puts $handle "buffer $name $cell"
}
close $handle
puts [format "hold edits: %d ends under %+.1f ps, worst %+.1f" [llength $edits] $target [worst_slack -min]]
