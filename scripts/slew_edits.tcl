# buffers behind the drivers whose output slew at SS is over the Liberty's limit, as buffer edits
# for the ECO stage: the new cell drives the net's wire and loads, and the old driver only the new
# cell. the top's hold repair puts small buffers on the memories' shared write data, whose wire
# grows in detailed routing
foreach lib $::env(EDIT_LIBS) {
    read_liberty $lib
}
read_db $::env(EDIT_DB)
set ::clock_tree_built 1
read_sdc $::env(EDIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EDIT_SPEF)

set report [with_output_to_variable text { report_check_types -max_slew -violators }]
set cell $::env(EDIT_CELL)
set edits {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
        error "slew edits: $name is over its limit at an input; its driver's pin should be"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[lsearch -exact -index 0 $edits $net] >= 0} continue
    lappend edits [list $net $name $slew $limit]
}

set handle [open $::env(EDIT_OUT) w]
puts $handle [format "# slew at SS over the limit at %d drivers (scripts/slew_edits.tcl)" [llength $edits]]
foreach edit $edits {
    lassign $edit net name slew limit
    puts $handle "# $name slew [format %.1f $slew] ps, limit [format %.1f $limit] ps"
    puts $handle "buffer $net $cell"
}
close $handle
puts [format "slew edits: %d drivers over their limit at SS" [llength $edits]]
