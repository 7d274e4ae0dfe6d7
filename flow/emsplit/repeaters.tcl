# repeater chains on the wires between the west-edge scan ports and the tiles' scan pins. these cross
# the tiles on M6 and M7, so their repeaters can only stand in the channels between tile columns and
# at the edges of the centre column. the spacing follows from M6's RC and the cells' slew limit, so the
# inner links are kept from repair, which would price them with the estimate's lower-layer RC
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::repeater_cell [$db findMaster $::env(TOP_REPEATER_CELL)]
set cell $::repeater_cell
set spacing [expr {round($::env(TOP_REPEATER_SPACING) * $dbu)}]
set inset [expr {round(3.0 * $dbu)}]

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tile columns, the channels between them and the centre channel
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(TOP_TILE) ? $inst : [continue]} }]
set die [$block getDieArea]
set core [$block getCoreArea]
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yMax] < [$die yCenter]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set width [[[lindex $tiles 0] getMaster] getWidth]
set edges [lsort -integer -unique [lmap tile $tiles { [$tile getBBox] xMin }]]
set gaps [lmap left [lrange $edges 0 end-1] right [lrange $edges 1 end] { list [expr {$left + $width}] $right }]
set widest [lindex [lsort -integer -decreasing -index 2 [lmap gap $gaps { list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}] }]] 0]

# stations: the rows' middle in each channel between tile columns, and just inside both edges of
# the centre column
set stations {}
foreach gap $gaps {
    lassign $gap left right
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right} { lappend spans [$box xMin] [$box xMax] }
    }
    if {![llength $spans]} { error "repeaters: no rows between tile columns at [expr {$left / double($dbu)}] um" }
    set low [tcl::mathfunc::min {*}$spans]
    set high [tcl::mathfunc::max {*}$spans]
    if {$left == [lindex $widest 0]} {
        lappend stations [expr {$low + $inset}] [expr {$high - $inset}]
    } else {
        lappend stations [expr {($low + $high) / 2}]
    }
}
set stations [lsort -integer $stations]

# free sites: rows minus fixed cells (taps, row ends) and the repeaters already placed. the hooks run
# inside a procedure, so what the procedures below share is global
set ::taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {row x} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set size [$::repeater_cell getWidth]
    set left [expr {round(($x - $size / 2.0 - [$box xMin]) / $site) * $site + [$box xMin]}]
    set used [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
    for {set step 0} {$step < 40} {incr step} {
        foreach candidate [list [expr {$left + $step * $site}] [expr {$left - $step * $site}]] {
            if {$candidate < [$box xMin] || $candidate + $size > [$box xMax]} continue
            set clear 1
            foreach span $used {
                if {$candidate < [lindex $span 1] && $candidate + $size > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} { return $candidate }
        }
    }
    return ""
}

proc place_repeater {inst x y} {
    set rows [lsort -integer -index 0 [lmap row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]]
    foreach entry [lrange $rows 0 400] {
        set row [lindex $entry 1]
        set left [free_at $row $x]
        if {$left eq ""} continue
        set box [$row getBBox]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        dict lappend ::taken [$box yMin] [list $left [expr {$left + [$::repeater_cell getWidth]}]]
        return
    }
    error [format "repeaters: no free site near (%.1f, %.1f) um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# each wire: port to tile pin for scan inputs, tile pin to port for outputs
set chains 0
set added 0
set kept 0
set report {}
foreach tile $tiles {
    foreach pin [$tile getITerms] {
        if {![regexp {^scan_(in|out)\[} [[$pin getMTerm] getName] -> way]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
            error "repeaters: [$tile getName]/[[$pin getMTerm] getName] is not wired straight to a port"
        }
        set port [lindex [$net getBTerms] 0]
        set port_point [box_center [[lindex [$port getBPins] 0] getBBox]]
        set tile_point [box_center [$pin getBBox]]

        # the wire runs at the port's height and turns towards the tile pin at the tile's column. no
        # repeater stands in the centre channel, which the bus stages fill
        set level [lindex $port_point 1]
        if {$level > $south_top - $inset && $level < $north_bottom + $inset} {
            set level [expr {[lindex $tile_point 1] < [$die yCenter] ? $south_top - $inset : $north_bottom + $inset}]
        }
        set candidates [lmap x $stations { list $x $level }]

        # from the tile: a repeater in the channel beside the tile pin, another at the port's height
        # where the wire turns, then each station as far towards the port as the spacing allows, and
        # one at the port that serves as its buffer
        set points {}
        if {[distance $port_point $tile_point] > $spacing} {
            set beside [lindex [lsort -integer -index 1 [lmap x $stations { list $x [expr {abs($x - [lindex $tile_point 0])}] }]] 0 0]
            set pin_level [expr {[lindex $tile_point 1] < [$die yCenter] ? $south_top - $inset : $north_bottom + $inset}]
            set last [list $beside $pin_level]
            set points [list $last]
            if {abs($level - $pin_level) > 2 * $inset} {
                set last [list $beside $level]
                set points [linsert $points 0 $last]
            }
            while {[distance $last $port_point] > $spacing} {
                set next ""
                foreach candidate [lreverse $candidates] {
                    if {[lindex $candidate 0] < [lindex $last 0] && [distance $last $candidate] <= $spacing} { set next $candidate }
                }
                if {$next eq ""} {
                    error [format "repeaters: no station within %s um of (%.1f, %.1f) on %s" $::env(TOP_REPEATER_SPACING) \
                        [expr {[lindex $last 0] / double($dbu)}] [expr {[lindex $last 1] / double($dbu)}] [$net getName]]
                }
                set points [linsert $points 0 $next]
                set last $next
            }
            set points [linsert $points 0 [list [expr {[$core xMin] + $inset / 8}] [lindex $port_point 1]]]
        }
        if {$way eq "out"} { set points [lreverse $points] }

        # the port keeps its net and the tile pin moves to the chain's end, so that only the port's own
        # net carries the port's name. every link keeps its planned form but the one at the tile pin,
        # which stays short and free for hold repair
        set index 0
        if {[llength $points]} {
            $pin disconnect
            set tile_net [odb::dbNet_create $block "long_wire_${chains}_tile"]
            $pin connect $tile_net
            if {$way eq "in"} {
                set from $net
                set to $tile_net
            } else {
                set from $tile_net
                set to $net
            }
            set previous $from
            foreach point $points {
                set name "long_wire_${chains}_$index"
                set inst [odb::dbInst_create $block $cell $name]
                set out [expr {$index == [llength $points] - 1 ? $to : [odb::dbNet_create $block "${name}_net"]}]
                [$inst findITerm A] connect $previous
                [$inst findITerm Y] connect $out
                place_repeater $inst {*}$point
                $inst setDoNotTouch 1
                if {$previous ne $tile_net} {
                    $previous setDoNotTouch 1
                    incr kept
                }
                set previous $out
                incr index
            }
            if {$to ne $tile_net} {
                $to setDoNotTouch 1
                incr kept
            }
        }
        set length [expr {[distance $port_point $tile_point] / double($dbu)}]
        lappend report [list $length [format "%s %s: %.0f um, %d repeaters" [$tile getName] [[$pin getMTerm] getName] $length $index]]
        incr chains
        incr added $index
    }
}
global_connect

foreach line [lsort -real -index 0 $report] { puts "repeaters: [lindex $line 1]" }
puts [format "repeaters: %d wires between scan ports and tiles, %d %s at most %s um apart, %d inner links kept from repair" \
    $chains $added [$cell getName] $::env(TOP_REPEATER_SPACING) $kept]
if {!$chains} { error "repeaters: no wire between a scan port and a tile" }
