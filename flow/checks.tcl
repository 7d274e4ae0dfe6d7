# a placed stage: constraints that match nothing, unconstrained endpoints, supplies and macros; then timing at SS
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)
set tree [expr {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)}]
if {$tree} { set ::clock_tree_built 1 }

# every query of the constraints must find something
set faults {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [format {
        set found [checked_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::faults "%1$s $args matches nothing" }
        return $found
    } $query]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
source $::env(FLOW_RC)

# unconstrained endpoints and other gaps in the constraints
set setup [with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks }]
foreach line [split $text \n] {
    if {[string match "Warning:*" $line]} { lappend faults "check_setup: $line" }
}
puts $text

# supplies: every supply pin on a net of its kind
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open} { lappend faults "$open supply pins unconnected" }

# macros inside the core, on the manufacturing grid, fixed and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SLVT share of the standard cells
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { incr flavours($flavour) }
}
set cells [expr {$flavours(L) + $flavours(R) + $flavours(SL)}]
set slvt [expr {100.0 * $flavours(SL) / max(1, $cells)}]
puts [format "checks: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * $flavours(L) / max(1, $cells)}] [expr {100.0 * $flavours(R) / max(1, $cells)}] $slvt]
if {$slvt > 32.0} { lappend faults [format "SLVT is %.1f%% of cells, over 32%%" $slvt] }

estimate_parasitics -placement
if {$tree} { set_propagated_clock [all_clocks] }
set report $::env(FLOW_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
puts [format "timing: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS, placement parasitics, %s clocks" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [expr {$tree ? "propagated" : "ideal"}]]

foreach fault $faults {
    puts "checks: FAIL $fault"
}
if {[llength $faults]} { exit 1 }
puts "checks: pass ([llength $boxes] macros, constraints, supplies)"
