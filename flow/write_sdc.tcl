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

# port budgets then name the register that stands for the mean arrival at all corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_clock_properties
write_sdc -no_timestamp $::env(FLOW_OUT)

# the driver's library is the first corner's; without it each corner's timer takes its own
set handle [open $::env(FLOW_OUT)]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $::env(FLOW_OUT) w]
puts -nonewline $handle $text
close $handle
