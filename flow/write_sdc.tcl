# the constraints of one mode as sign-off reads them, resolved on the final layout at every corner
define_corners {*}$::env(FLOW_CORNERS)
foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_DB)
source $::env(FLOW_RC)
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

# port budgets then name the register that stands for the mean arrival at all corners. a second
# session reads the written file back, and both print their worst slacks for comparison
set ::clock_tree_built 1
set back [info exists ::env(FLOW_READ_BACK)]
read_sdc [expr {$back ? $::env(FLOW_OUT) : $::env(FLOW_SDC)}]
set_propagated_clock [all_clocks]
report_clock_properties
foreach corner $::env(FLOW_CORNERS) {
    puts [format "slack %s setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
if {$back} { exit }
write_sdc -no_timestamp $::env(FLOW_OUT)

# the driver's library is the first corner's; without it each corner's timer takes its own
set handle [open $::env(FLOW_OUT)]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $::env(FLOW_OUT) w]
puts -nonewline $handle $text
close $handle
