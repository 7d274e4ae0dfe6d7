# the top and every tile timed as one design, at one corner and in one mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set tag "flat $mode $corner"

proc fail {message} {
    puts "$::tag: FAIL $message"
    exit 1
}

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} { fail "missing $::env($name)" }
}
foreach lib $::env(FLAT_LIBS) {
    if {![file readable $lib]} { fail "missing $lib" }
    read_liberty $lib
}

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "emsplit"}]
set tile_master [expr {[info exists ::env(FLAT_TILE)] ? $::env(FLAT_TILE) : "fit_tile"}]
link_design $top

# parasitics: the top's own nets, then each tile from its own file
read_spef $::env(FLAT_TOP_SPEF)
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $tile_master} { lappend tiles [get_full_name $cell] }
}
if {![llength $tiles]} { fail "no $tile_master instance in the top netlist" }
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# nets without parasitics mean a file that does not match its netlist. spare cells drive no net, so
# their outputs are left out of the count
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set nets [llength [get_nets -hierarchical *]]
if {![regexp {Found (\d+) unannotated} $text -> listed]} { fail "no parasitic annotation report" }
set unannotated 0
set spares 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\S+/)?spare_\d+_\d+/\w+$} $line]} {
        incr spares
    } elseif {[regexp {^\S+/\w+$} $line]} {
        incr unannotated
    }
}
puts "parasitics: $listed drivers without parasitics, $spares of them spare outputs"
if {$unannotated + $spares != $listed} { fail "the list of drivers without parasitics holds [expr {$unannotated + $spares}] pins, not $listed" }
if {$unannotated > max(20, $nets / 1000)} {
    fail "$unannotated of $nets nets have no parasitics"
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

# latest arrival of the rising clock edge at every flop's clock pin
set top_flops 0
set tile_flops 0
set first ""
set last ""
set farthest ""
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [all_clocks]] {
    if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set name [get_full_name $pin]
    if {[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0} {
        incr tile_flops
        if {$farthest eq "" || $arrival > [lindex $farthest 0]} { set farthest [list $arrival $name] }
    } else {
        incr top_flops
    }
    if {$first eq "" || $arrival < [lindex $first 0]} { set first [list $arrival $name] }
    if {$last eq "" || $arrival > [lindex $last 0]} { set last [list $arrival $name] }
}
if {!$tile_flops || !$top_flops} { fail "clock arrivals found at $top_flops top and $tile_flops tile flops" }
set skew [expr {[lindex $last 0] - [lindex $first 0]}]

set summary [list \
    [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $tag $setup $setup_total $hold $hold_total] \
    [format "%s: clock skew %.1f ps over %d top and %d tile flops (earliest %.1f ps at %s, latest %.1f ps at %s)" \
        $tag $skew $top_flops $tile_flops [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]] \
    [format "%s: insertion delay to the farthest tile flop %.1f ps at %s, %d tiles" \
        $tag [lindex $farthest 0] [lindex $farthest 1] [llength $tiles]]]
set handle [open $report a]
foreach line $summary {
    puts $line
    puts $handle $line
}
close $handle

set faults {}
if {$setup < 0} { lappend faults [format "setup misses by %.1f ps" [expr {-$setup}]] }
if {$hold < 0} { lappend faults [format "hold misses by %.1f ps" [expr {-$hold}]] }
if {$skew > $skew_limit} { lappend faults [format "clock skew %.1f ps is over %s ps" $skew $skew_limit] }
foreach fault $faults {
    puts "$tag: FAIL $fault"
}
if {[llength $faults]} { exit 1 }
puts "$tag: pass"
