# clock arrivals of a saved top layout at one corner: the tile pins, the tile flip-flops that the
# tile's view puts behind them, the top's registers by branch, the port registers and the memories
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(CLOCK_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set corner $::env(CLOCK_CORNER)
set tile_master [expr {[info exists ::env(CLOCK_TILE)] ? $::env(CLOCK_TILE) : "fit_tile"}]
set block [ord::get_db_block]

proc arrival {name} { get_property [get_pins $name] arrival_max_rise }
proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the tile view's shortest and longest clock paths at a pin slew. the view leaves the derate out of
# both, so the longest takes the late derate that flat timing puts on the tile's tree. the shortest
# is also timed on the low ends of the pins' capacitance ranges, about 6% faster, and 1.05 / 0.95
# brings it to flat timing's late arrival
set handle [open $::env(CLOCK_TILE_VIEW)]
set view [read $handle]
close $handle
proc view_table {kind slew} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp $pattern $::view -> template values]} { error "clock report: no ${kind}_clock_tree_path in the view" }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
    regexp $pattern $::view -> index
    set index [split $index ,]
    set values [split $values ,]
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
    lassign [lrange $index [expr {$i - 1}] $i] s0 s1
    lassign [lrange $values [expr {$i - 1}] $i] v0 v1
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# rows of a table for the clock trim, with the distribution's leaf net of each tile and branch
set table {}
proc leaf_net {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {[string match clkbuf_dist_* [[$driver getInst] getName]]} { return [$net getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

# tiles
set pins {}
set tile_low {}
set tile_high {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set name [$inst getName]/clk
    set time [arrival $name]
    set slew [get_property [get_pins $name] slew_max_rise]
    lappend pins $time
    lappend slews $slew
    lappend tile_low [expr {$time + 1.05 / 0.95 * [view_table min $slew]}]
    lappend tile_high [expr {$time + 1.05 * [view_table max $slew]}]
    lappend table [list tile [$inst getName] $time [lindex $tile_low end] [lindex $tile_high end] [leaf_net [[$inst findITerm clk] getNet]] $slew]
}
lassign [stats $pins] low high
lassign [stats $slews] slew_low slew_high
puts [format "clock %s: tile pins %.1f to %.1f ps (spread %.1f), slew %.1f to %.1f ps, %d tiles" $corner $low $high [expr {$high - $low}] $slew_low $slew_high [llength $pins]]
set first_tile [tcl::mathfunc::min {*}$tile_low]
set last_tile [tcl::mathfunc::max {*}$tile_high]
puts [format "clock %s: tile flip-flops by the view %.1f to %.1f ps" $corner $first_tile $last_tile]

# top registers by the net at the head of their branch
set branches {}
set branch_of {}
set all {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [all_clocks]] {
    set inst [$pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    lappend all $time
    set net [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm CLK] getNet]
    set branch other
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[string match clknet_branch_* [$net getName]]} {
            set branch [string range [$net getName] 14 end]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]} }] 0] getNet]
    }
    dict lappend branches $branch $time
    dict set branch_of [get_full_name $inst] $branch
}
dict for {branch times} $branches {
    lassign [stats $times] low high mean
    puts [format "clock %s: branch %s, %d registers at %.1f to %.1f ps, mean %.1f" $corner $branch [llength $times] $low $high $mean]
    set head [$block findNet clknet_branch_$branch]
    lappend table [list branch $branch $mean $low $high [expr {$head eq "NULL" ? "none" : [leaf_net $head]}]]
}
lassign [stats $all] top_low top_high top_mean
puts [format "clock %s: top registers %.1f to %.1f ps, mean %.1f" $corner $top_low $top_high $top_mean]
set earliest [expr {min($top_low, $first_tile)}]
set latest [expr {max($top_high, $last_tile)}]
puts [format "clock %s: estimated flat skew %.1f ps, latest register %.1f ps" $corner [expr {$latest - $earliest}] $latest]

# port registers against their mean
proc sequential {inst} { regexp {^(SDF|DFF|fakeram|fit_tile)} [[$inst getMaster] getName] }
proc walk_forward {net depth} {
    if {$depth > 40 || [dict exists $::seen $net]} return
    dict set ::seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            lappend ::found $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk_forward [$out getNet] [expr {$depth + 1}] }
        }
    }
}
proc walk_back {net depth} {
    if {$depth > 40 || [dict exists $::seen $net]} return
    dict set ::seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {[sequential $inst]} {
        lappend ::found $inst
        return
    }
    foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
            walk_back [$in getNet] [expr {$depth + 1}]
        }
    }
}
set ::found {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|scan_)} [$bterm getName]]} continue
    set ::seen {}
    if {[$bterm getIoType] eq "INPUT"} {
        walk_forward [$bterm getNet] 0
    } else {
        walk_back [$bterm getNet] 0
    }
}
set port_registers {}
foreach inst [lsort -unique $::found] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    dict set port_registers [$inst getName] [arrival [$inst getName]/CLK]
    set name [get_full_name [get_cells -quiet [$inst getName]]]
    lappend table [list port [$inst getName] [arrival [$inst getName]/CLK] [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "other"}]]
}
lassign [stats [dict values $port_registers]] low high mean
set worst ""
set distance 0
dict for {name time} $port_registers {
    if {abs($time - $mean) > $distance} {
        set distance [expr {abs($time - $mean)}]
        set worst $name
    }
}
puts [format "clock %s: %d port registers at %.1f to %.1f ps, mean %.1f, farthest %.1f ps from it (%s)" $corner [dict size $port_registers] $low $high $mean $distance $worst]

# memories against the registers that write them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    set ::found {}
    set ::seen {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            walk_back [$iterm getNet] 0
        }
    }
    set writers [lmap cell [lsort -unique $::found] {
        expr {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]] ? [arrival [$cell getName]/CLK] : [continue]}
    }]
    set clock [arrival $name/clk]
    if {[llength $writers]} {
        lassign [stats $writers] low high mean
        puts [format "clock %s: memory %s at %.1f ps, %.1f ps after its %d writers' mean (%.1f to %.1f)" $corner $name $clock [expr {$clock - $mean}] [llength $writers] $low $high]
    } else {
        puts [format "clock %s: memory %s at %.1f ps, no writer found" $corner $name $clock]
    }
}

if {[info exists ::env(CLOCK_TABLE)] && $::env(CLOCK_TABLE) ne ""} {
    set handle [open $::env(CLOCK_TABLE) w]
    foreach row $table { puts $handle $row }
    close $handle
}
