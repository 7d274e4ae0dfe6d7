# figures of a saved stage for the run table: slack at one corner, cells, area and utilization
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "figures: wns %.1f tns %.1f hold %.1f cells %d area %.1f util %.1f outline %.2fx%.2f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $area \
    [expr {100.0 * ($area + $macros) / $core_area}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
