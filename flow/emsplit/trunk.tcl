# the clock trunk: from the port down the centre column to the centre channel, then east and west along the
# channel's axis with a tap for each pair of facing tiles. the tree builder makes only the leaves below the taps
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set tap_cell [$db findMaster $::env(TOP_TAP_BUFFER)]
set pad_cell [$db findMaster $::env(TOP_PAD_BUFFER)]

proc trunk_buffer {name master x y driver} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master clkbuf_trunk_$name]
    set net [odb::dbNet_create $block clknet_trunk_$name]
    $net setSigType CLOCK
    trunk_place $inst $x $y
    [$inst findITerm A] connect $driver
    [$inst findITerm Y] connect $net
    return $net
}

# centre a cell on x, y (microns), on the nearest row and site
proc trunk_place {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set left [expr {round(($x * $dbu - [$master getWidth] / 2.0 - [$box xMin]) / $site) * $site + [$box xMin]}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        return
    }
    error "trunk: no row at y [expr {$y / double($dbu)}] um for [$inst getName]"
}

# a buffer between a net and one of its loads; returns the buffer
proc trunk_insert {name master load} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [$load getNet]
    set box [[$load getInst] getBBox]
    $load disconnect
    set out [trunk_buffer $name $master [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $net]
    $load connect $out
    return [[$out getFirstOutput] getInst]
}

proc trunk_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# clock pins of registers, clock gates and memories below a net, through buffers and gates
proc trunk_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            set output [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
            lappend sinks {*}[trunk_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# latency inside a tile from its slow view. the registers aim at its longest clock path, not the middle of
# the range: the view gives 239 to 289 ps at SS, and the tile's flops lie 268 to 309 ps behind its pin when
# the top is timed flat with the tile's own parasitics
proc trunk_tile_latency {slew} {
    set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) */fit_tile_slow.lib]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}
    if {![regexp $pattern $text -> template values]} {
        error "trunk: no max_clock_tree_path in $lib"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
    lassign [lrange $index [expr {$i - 1}] $i] s0 s1
    lassign [lrange $values [expr {$i - 1}] $i] v0 v1
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# mean clock arrival at the registers below a driver's output
proc trunk_mean {driver} {
    set times [lmap iterm [trunk_sinks [$driver getNet]] {
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        trunk_arrival $iterm
    }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# clock gates below a net, through buffers
proc trunk_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend gates {*}[trunk_gates [[$inst findITerm Y] getNet]]
        }
    }
    return $gates
}

proc trunk_tile_pin {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fit_tile"} { return $iterm }
    }
}

# after the tree: each branch's pads are set so that its registers' mean arrival meets the tile flops' mean
proc trunk_balance {} {
    set pad_cell [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)]
    set tap_cell [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]

    # the latest tap sets the time: the others get buffers ahead of them until they are within half a stage
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap net $::trunk_taps { trunk_arrival [trunk_tile_pin $net] }]]
    for {set round 0} {$round < 12} {incr round} {
        set arrivals [lmap net $::trunk_taps { trunk_arrival [trunk_tile_pin $net] }]
        set added 0
        foreach net $::trunk_taps arrival $arrivals {
            set input [[[$net getFirstOutput] getInst] findITerm A]
            set stage [expr {$arrival - [trunk_arrival $input]}]
            set tap [string map {clkbuf_trunk_ {}} [[$input getInst] getName]]
            if {$latest - $arrival > 0.6 * $stage} {
                trunk_insert leg_${tap}_$round $tap_cell $input
                incr added
            } elseif {$latest - $arrival > 0.3 * $stage} {
                trunk_insert leg_${tap}_$round $pad_cell $input
                incr added
            }
        }
        if {!$added} break
        estimate_parasitics -placement
    }
    foreach net $::trunk_taps {
        set pin [trunk_tile_pin $net]
        set name [[$pin getInst] getName]/clk
        puts [format "trunk: %s at %.1f ps, slew %.1f ps" $name [trunk_arrival $pin] [get_property [get_pins $name] slew_max_rise]]
    }

    # the tile flops' mean arrival, from the tile pins and the tiles' own latency
    estimate_parasitics -placement
    set tile_times [lmap pin $::trunk_tile_pins {
        set name [[$pin getInst] getName]/clk
        expr {[trunk_arrival $pin] + [trunk_tile_latency [get_property [get_pins $name] slew_max_rise]]}
    }]
    set target [expr {[tcl::mathop::+ {*}$tile_times] / [llength $tile_times]}]

    # each branch's registers meet it on the mean; the latest gated group stands for the clock gates
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        dict for {branch ends} $::trunk_branches {
            lassign $ends source net
            if {$branch eq "gates"} {
                set level [tcl::mathfunc::max {*}[lmap gate [trunk_gates $net] { trunk_mean [$gate findITerm GCLK] }]]
            } else {
                set level [trunk_mean [$net getFirstOutput]]
            }
            set first [lindex [lmap iterm [$source getITerms] {
                expr {[string match clkbuf_trunk_${branch}* [[$iterm getInst] getName]] ? $iterm : [continue]}
            }] 0]
            set pad [$first getInst]
            set stage [expr {[trunk_arrival [$pad findITerm Y]] - [trunk_arrival $first]}]
            set steps [expr {round(($target - $level) / $stage)}]
            puts [format "trunk: branch %s at %.1f ps, tiles at %.1f ps, %+d pads" $branch $level $target $steps]
            for {set step 0} {$step < $steps} {incr step} {
                set first [[trunk_insert ${branch}_${round}_$step $pad_cell $first] findITerm A]
            }
            for {set step 0} {$step > $steps} {incr step -1} {
                set out [[$pad findITerm Y] getNet]
                if {$out eq $net} break
                foreach load [$out getITerms] {
                    if {[$load getInst] eq $pad} continue
                    $load disconnect
                    $load connect $source
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $out
                set pad [lindex [lmap iterm [$source getITerms] {
                    expr {[string match clkbuf_trunk_${branch}* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
                }] 0]
            }
            if {$steps} { set changed 1 }
        }
        estimate_parasitics -placement
        if {!$changed} break
    }

    # every earlier clock gate gets pads ahead of its clock pin
    set gates [trunk_gates [lindex [dict get $::trunk_branches gates] 1]]
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach gate $gates {
            set level [trunk_mean [$gate findITerm GCLK]]
            set steps [expr {round(($target - $level) / $stage)}]
            for {set step 0} {$step < $steps} {incr step} {
                trunk_insert gate_[incr ::trunk_gate_pads] $pad_cell [$gate findITerm CLK]
                set changed 1
            }
        }
        estimate_parasitics -placement
        if {!$changed} break
    }
    set levels [lmap gate $gates { trunk_mean [$gate findITerm GCLK] }]
    puts [format "trunk: %d clock gates, their registers at %.1f to %.1f ps, %d pads ahead of them" [llength $gates] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $::trunk_gate_pads]
    detailed_placement
}

# tiles and the centre channel
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fit_tile" ? $inst : [continue]} }]
set die [$block getDieArea]
set south_top 0
set north_bottom [$die yMax]
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yCenter] < [$die yCenter]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set axis_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

# the centre column is the widest gap between tile columns
set edges [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] xMin }]]
set column_left 0
set column_right 0
set width [[[lindex $tiles 0] getMaster] getWidth]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set west_edge [expr {$left + $width}]
    if {$right - $west_edge > $column_right - $column_left} {
        set column_left $west_edge
        set column_right $right
    }
}
set axis_x [expr {($column_left + $column_right) / 2.0 / $dbu}]

# a tap for each pair of tile clock pins that face each other across the channel
set taps {}
foreach tile $tiles {
    set pin [$tile findITerm clk]
    dict lappend taps [[$pin getBBox] xCenter] $pin
}

# sinks of the port's net: tile pins go to the taps, clock gates to a branch of their own, and registers to the
# nearest tap if they lie outside the column or in the channel nearer a tap than the column's axis
set root [[$block findBTerm clk] getNet]
set branches {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "fit_tile"} continue
    if {![regexp {^(SDF|DFF|ICG)} $master]} {
        puts "trunk: [$inst getName] ($master) stays on the port's net"
        continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set nearest [lindex [lsort -real -index 1 [lmap tap [dict keys $taps] { list $tap [expr {abs($tap - $x)}] }]] 0]
    set in_channel [expr {[$box yCenter] > $south_top && [$box yCenter] < $north_bottom}]
    set to_axis [expr {abs($x - $axis_x * $dbu)}]
    if {[string match ICG* $master]} {
        set branch gates
    } elseif {($x < $column_left || $x > $column_right) || ($in_channel && [lindex $nearest 1] < $to_axis)} {
        set branch [lindex $nearest 0]
    } else {
        set branch column
    }
    dict lappend branches $branch $iterm
}

# root at the port, down the column to the centre
set core [$block getCoreArea]
set net [trunk_buffer root $trunk_cell $axis_x [expr {[$core yMax] / double($dbu) - 1}] $root]
set centre [trunk_buffer centre $trunk_cell $axis_x $axis_y $net]

# spines east and west, each from a buffer of its own at the centre, with a stage at each tap and a tap
# buffer for the two tile pins. a spine that shared the centre buffer's net with the other side came out
# 13 ps slower after routing than its estimate, and the taps then parted by 38 ps
set tap_nets {}
foreach side {west east} {
    set order [lsort -real [lmap tap [dict keys $taps] {
        set distance [expr {($tap / double($dbu) - $axis_x) * ($side eq "west" ? -1 : 1)}]
        expr {$distance > 0 ? $distance : [continue]}
    }]]
    set sign [expr {$side eq "west" ? -1 : 1}]
    set spine [trunk_buffer ${side}_0 $trunk_cell $axis_x $axis_y $centre]
    set index 0
    foreach distance $order {
        incr index
        set x [expr {$axis_x + $sign * $distance}]
        if {$index < [llength $order]} {
            set spine [trunk_buffer ${side}_$index $trunk_cell $x $axis_y $spine]
        }
        set net [trunk_buffer tap_${side}_$index $tap_cell $x $axis_y $spine]
        foreach pin [dict get $taps [expr {round($x * $dbu)}]] {
            $pin disconnect
            $pin connect $net
        }
        dict set tap_nets [expr {round($x * $dbu)}] $net
    }
}

set ::trunk_taps [dict values $tap_nets]
set ::trunk_tile_pins [concat {*}[dict values $taps]]

# register branches: a chain of pads from the tap stands in for the tiles' own latency, and the tree builder
# makes the leaves below it. the column's clock gates have a chain of their own, because the tree builder does
# not balance the gated branches when it is given the nets
set ::trunk_branches {}
set ::trunk_gate_pads 0
set nets {}
dict for {branch sinks} $branches {
    if {$branch in {column gates}} {
        set x $axis_x
        set source $centre
    } else {
        set x [expr {$branch / double($dbu)}]
        set source [dict get $tap_nets $branch]
        set branch [expr {$branch / $dbu}]
    }
    set net [trunk_buffer $branch $pad_cell $x $axis_y $source]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    dict set ::trunk_branches $branch [list $source $net]
    lappend nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend nets [[[$inst findITerm GCLK] getNet] getName] }
}

# the memories go onto the leaves of the column's branch after the tree is built
set ::memory_clocks [lmap memory $::memory_clocks { list [lindex $memory 0] clknet_trunk_column }]

global_connect
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $nets]]
