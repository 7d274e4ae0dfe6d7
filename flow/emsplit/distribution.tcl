# the clock distribution: a binary tree from the clk port to leaves on the centre channel's axis, one
# at each tile column and one in the centre column, every leaf behind the same cells and wire lengths.
# the top's registers hang on the leaves through chains of pads, and the tree builder keeps the
# distribution as it is and builds below the pads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set pad_cell [$db findMaster $::env(TOP_PAD_BUFFER)]
set stage_limit $::env(TOP_CLOCK_STAGE)
source $::env(FLOW_DIR)/emsplit/column.tcl
lassign [column_edges] column_left column_right

# places taken by fixed cells and macros, which the distribution's cells must not overlap
set ::taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# the free site nearest x, y (microns) in the rows, searched outward along the row and then in the
# rows next to it; the cell is fixed there
proc place_near {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round($x * $dbu - $width / 2.0)}]
    set y [expr {round($y * $dbu)}]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]]
    foreach entry [lrange $rows 0 5] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {round(double($x - [$box xMin]) / $site) * $site + [$box xMin]}]
        for {set step 0} {$step < 200} {incr step} {
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} continue
                set bottom [$box yMin]
                set top [expr {$bottom + $height}]
                set free 1
                foreach other $::taken {
                    lassign $other x0 y0 x1 y1
                    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left $bottom
                $inst setPlacementStatus FIRM
                lappend ::taken [list $left $bottom $right $top]
                return
            }
        }
    }
    error "distribution: no free site near [expr {$x / double($dbu)}], [expr {$y / double($dbu)}] um for [$inst getName]"
}

# a buffer at x, y driven by a net; returns the net it drives
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    place_near $inst $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend ::distribution_cells $inst
    lappend ::distribution_nets $net
    return $net
}

# the channel's axis between the tile rows
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(TOP_TILE) ? $inst : [continue]} }]
set die [$block getDieArea]
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yCenter] < [$die yCenter]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set axis [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

# leaves: the tile columns by their clock pins, and the centre leaf in the place of the tile column
# that the centre column stands in for, one tile pitch west of the first column east of it
set columns {}
foreach tile $tiles {
    set pin [$tile findITerm clk]
    dict lappend columns [expr {[[$pin getBBox] xCenter] / double($dbu)}] $pin
}
set xs [lsort -real [dict keys $columns]]
set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
set first_east [lindex [lmap x $xs { expr {$x > $column_right ? $x : [continue]} }] 0]
set centre [expr {$first_east - $pitch}]
set leaves [lsort -real [concat $xs $centre]]

# with as many tile columns east of the centre column as west, the tile leaves fill the tree, and the
# centre column gets a branch of its own from the root, built after the tree
set centre_leaf [expr {[llength $xs] & ([llength $xs] - 1)}]
if {!$centre_leaf} {
    set leaves $xs
} elseif {$centre <= $column_left || $centre >= $column_right} {
    error [format "distribution: the centre leaf at %.1f um falls outside the centre column" $centre]
}
set count [llength $leaves]
if {$count & ($count - 1)} {
    error "distribution: $count leaves are no power of two"
}

# node positions, level by level from the leaves; every pair at one level must be equally far apart
set levels [list $leaves]
while {[llength [lindex $levels 0]] > 1} {
    set below [lindex $levels 0]
    set nodes {}
    set spans {}
    foreach {west east} $below {
        lappend nodes [expr {($west + $east) / 2}]
        lappend spans [expr {$east - $west}]
    }
    set low [tcl::mathfunc::min {*}$spans]
    set high [tcl::mathfunc::max {*}$spans]
    if {$high - $low > 0.5} {
        error [format "distribution: pairs %.2f to %.2f um apart at one level" $low $high]
    }
    set levels [linsert $levels 0 $nodes]
}
set root [lindex $levels 0 0]

# the port's buffer drives the wire down to the root
set port [$block findBTerm clk]
set root_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set core [$block getCoreArea]
set ::distribution_cells {}
set ::distribution_nets {}
set ::distribution_levels {}
set net [add_buffer dist_port $buffer_cell $port_x [expr {[$core yMax] / double($dbu) - 1.0}] $root_net]
dict lappend ::distribution_levels port $net
puts [format "distribution: port at %.2f um, root at %.2f, %.2f um; port stage %.1f um" \
    $port_x $root $axis [expr {abs($port_x - $root) + [$core yMax] / double($dbu) - $axis}]]

# each node has a buffer toward each child, both on the wire that arrives there. a branch longer than
# the stage limit gets repeaters at equal spacing
set inputs [dict create r $net]
set path_length 0.0
set path_stages 0
for {set level 1} {$level < [llength $levels]} {incr level} {
    set parents [lindex $levels [expr {$level - 1}]]
    set children [lindex $levels $level]
    set next {}
    set index 0
    dict for {path input} $inputs {
        set parent [lindex $parents $index]
        foreach side {0 1} {
            set child [lindex $children [expr {2 * $index + $side}]]
            set length [expr {abs($child - $parent)}]
            set stages [expr {int(ceil($length / $stage_limit - 1e-6))}]
            set offset [expr {($side ? 0.5 : -0.5) * [$buffer_cell getWidth] / double($dbu)}]
            set net [add_buffer dist_$path$side $buffer_cell [expr {$parent + $offset}] $axis $input]
            dict lappend ::distribution_levels $level $net
            for {set stage 1} {$stage < $stages} {incr stage} {
                set x [expr {$parent + ($child - $parent) * $stage / double($stages)}]
                set net [add_buffer dist_$path${side}_$stage $buffer_cell $x $axis $net]
                dict lappend ::distribution_levels $level $net
            }
            dict set next $path$side $net
            if {$index == 0 && $side == 0} {
                set path_length [expr {$path_length + $length}]
                incr path_stages $stages
            }
            puts [format "distribution: level %d, %.2f to %.2f um, %.1f um in %d stages" $level $parent $child $length $stages]
        }
        incr index
    }
    set inputs $next
}
set leaf_nets [dict values $inputs]
puts [format "distribution: %d buffers, %d leaves" [llength $::distribution_cells] [llength $leaf_nets]]

# tile pins onto their leaves
foreach x $leaves net $leaf_nets {
    if {![dict exists $columns $x]} {
        set centre_net $net
        continue
    }
    foreach pin [dict get $columns $x] {
        $pin disconnect
        $pin connect $net
    }
}

# the centre column's branch: as many stages and as much wire as a tile leaf's, on a path that goes
# west from the root and turns back at its middle, so that its delay follows the tile leaves' from SS
# to FF. a leaf next to the root, padded with buffers alone, came out about 23 ps early at FF
if {!$centre_leaf} {
    set net [dict get $::distribution_levels port]
    for {set stage 0} {$stage < $path_stages} {incr stage} {
        set distance [expr {$path_length * $stage / $path_stages}]
        set x [expr {$root - min($distance, $path_length - $distance)}]
        set net [add_buffer dist_centre_$stage $buffer_cell $x $axis $net]
        dict lappend ::distribution_levels centre $net
    }
    set centre $root
    set centre_net $net
    puts [format "distribution: centre branch, %.1f um in %d stages, turning at %.2f um" \
        $path_length $path_stages [expr {$root - $path_length / 2}]]
}

# with TOP_GATES_STAGES the clock gates get a leaf of their own from the port stage, that many
# stages on a share of a tile leaf's wire, folded east of the root and back, each stage half a stage
# further along its path so that an odd count folds without a stage of no wire. the trees behind the
# gates then start early enough for the balance to bring their registers to the tile flip-flops with
# pads, where one pad on the centre leaf already left them late. the leaf runs TOP_GATES_OFFSET um
# north of the axis, off the tracks of the tree's own wires, which shared tracks pushed down to M2
if {[info exists ::env(TOP_GATES_STAGES)] && $::env(TOP_GATES_STAGES) ne ""} {
    set gates_stages $::env(TOP_GATES_STAGES)
    set gates_length [expr {$path_length * $gates_stages / $path_stages}]
    set gates_y [expr {$axis + $::env(TOP_GATES_OFFSET)}]
    set net [dict get $::distribution_levels port]
    for {set stage 0} {$stage < $gates_stages} {incr stage} {
        set distance [expr {$gates_length * ($stage + 0.5) / $gates_stages}]
        set x [expr {$root + min($distance, $gates_length - $distance)}]
        set net [add_buffer dist_gates_$stage $buffer_cell $x $gates_y $net]
        dict lappend ::distribution_levels gates $net
    }
    set gates_net $net
    puts [format "distribution: gates leaf, %.1f um in %d stages, turning at %.2f um, %.1f um north of the axis" \
        $gates_length $gates_stages [expr {$root + $gates_length / 2}] $::env(TOP_GATES_OFFSET)]
}

# the top's registers by place: in the centre column to the centre leaf, outside it to the nearest
# tile leaf; every clock gate to a branch of its own on the centre leaf, or on the gates leaf
set groups {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_dist_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict lappend groups gates $iterm
        continue
    }
    if {![regexp {^(SDF|DFF)} $master]} {
        error "distribution: [$inst getName] ($master) on the clock port's net is no register or clock gate"
    }
    set x [[$inst getBBox] xCenter]
    if {$x >= $column_left * $dbu && $x <= $column_right * $dbu} {
        dict lappend groups centre $iterm
    } else {
        set nearest [lindex [lsort -real -index 1 [lmap leaf $xs { list $leaf [expr {abs($leaf * $dbu - $x)}] }]] 0 0]
        dict lappend groups column[lsearch -exact -real $xs $nearest] $iterm
    }
}

# a branch: one pad at its leaf to start with; the tree builder builds below it, and the balance after
# the tree sets the number of pads
set ::branches {}
dict for {group sinks} $groups {
    set y $axis
    if {$group eq "gates" && [info exists gates_net]} {
        set x $root
        set y $gates_y
        set leaf_net $gates_net
    } elseif {$group in {centre gates}} {
        set x $centre
        set leaf_net $centre_net
    } else {
        set x [lindex $xs [string range $group 6 end]]
        set leaf_net [lindex $leaf_nets [lsearch -exact -real $leaves $x]]
    }
    set inst [odb::dbInst_create $block $pad_cell clkbuf_pad_${group}_0]
    set net [odb::dbNet_create $block clknet_branch_$group]
    $net setSigType CLOCK
    place_near $inst $x $y
    [$inst findITerm A] connect $leaf_net
    [$inst findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    dict set ::branches $group [list $leaf_net $net $x]
    puts [format "distribution: branch %s, %d sinks, leaf at %.1f um" $group [llength $sinks] $x]
}

# wider spacing on the distribution's wires, their layers and lengths, and no repair on them
create_ndr -name clock_distribution -spacing *2 -width *1
foreach net $::distribution_nets {
    assign_ndr -ndr clock_distribution -net [$net getName]
    set_dont_touch [$net getName]
}
foreach inst $::distribution_cells {
    set_dont_touch [$inst getName]
}
if {[info exists ::env(NET_ROUTING_TCL)]} {
    source $::env(NET_ROUTING_TCL)
    distribution_routing [dict values $::distribution_levels]
}

# the memories go onto the centre branch's tree once it is built
set ::memory_clocks [lmap memory $::memory_clocks { list [lindex $memory 0] clknet_branch_centre }]

global_connect
