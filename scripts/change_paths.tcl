# setup at SS and hold at FF of the paths that a change rewires, on parasitics extracted as
# sign-off does; pins that the layout lacks are reported as such
define_corners slow fast
foreach lib $::env(PATHS_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(PATHS_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATHS_SPEF)
read_spef -corner fast $::env(PATHS_SPEF)

set out [open $::env(PATHS_REPORT) w]
foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "path $name: not in this layout"
        continue
    }
    foreach {corner kind} {slow max fast min} {
        set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
        if {$path eq ""} {
            puts $out "path $name $corner $kind: no path"
            continue
        }
        puts $out [format "path %s %s %s: slack %+.1f ps from %s" $name $corner $kind \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
close $out
