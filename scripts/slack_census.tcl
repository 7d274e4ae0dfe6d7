# setup slack at the data inputs (D) of a saved layout's registers, counted in bins, at one corner
foreach lib $::env(CENSUS_LIBS) {
    read_liberty $lib
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)

set bounds {0 50 100 150 200 300 500 1000}
set counts [lrepeat [expr {[llength $bounds] + 1}] 0]
set total 0
foreach pin [all_registers -data_pins] {
    if {![string match */D [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e6} continue
    incr total
    set bin 0
    foreach bound $bounds {
        if {$slack < $bound} break
        incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
}
if {!$total} { error "census: no timed D input" }

set below 0
foreach bound $bounds count [lrange $counts 0 end-1] {
    incr below $count
    puts [format "census: %5d of %d D inputs (%.1f%%) under %d ps" $below $total [expr {100.0 * $below / $total}] $bound]
}
