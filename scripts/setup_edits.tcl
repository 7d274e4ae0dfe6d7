# threshold-voltage swaps that bring the routed layout's setup slack at SS up to a margin, written as
# size edits for the ECO stage. a swap keeps the cell's footprint and pins, so no wire moves and the
# extracted parasitics stay valid
foreach lib $::env(EDIT_LIBS) {
    read_liberty $lib
}
read_db $::env(EDIT_DB)
set ::clock_tree_built 1
read_sdc $::env(EDIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EDIT_SPEF)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set worst_before [worst_slack -max]
set margin $::env(EDIT_MARGIN)

# flip-flops keep their threshold voltage
set_dont_touch [all_registers]

repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint -skip_last_gasp

set edits {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} { error "setup edits: repair added $name" }
    if {[dict get $before $name] ne $master} { lappend edits [list $name [dict get $before $name] $master] }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "setup edits: repair removed cells" }

set handle [open $::env(EDIT_OUT) w]
puts $handle [format "# setup at SS %+.1f ps before, %+.1f after, aiming at %+.1f (scripts/setup_edits.tcl)" \
    $worst_before [worst_slack -max] $margin]
foreach edit [lsort -index 0 $edits] {
    lassign $edit name old new
    puts $handle "size $name $new"
}
close $handle
puts [format "setup edits: %d swaps, setup at SS %+.1f ps before and %+.1f after" [llength $edits] $worst_before [worst_slack -max]]
