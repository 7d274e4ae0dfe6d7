# spare units on the legal placement: one tie cell and the mix of SPARE_CELLS at each of SPARE_UNITS
# points spread over the logic, on free sites so that no placed cell moves, every input on the tie
# net and every output open
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set count $::env(SPARE_UNITS)
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} { error "spares: no master $::env(SPARE_TIE)" }
set mix {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend mix $master
}

# logic cells by their centres, in u = x + y and v = x - y, where the manhattan distance is the
# larger of the two differences
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE|BUF)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list [expr {$x + $y}] [expr {$x - $y}]]
}
set total [llength $points]
if {$total < $count} { error "spares: $total logic cells for $count units" }

# the nearest unit of each point and its distance
proc assign {points units} {
    set owners {}
    set distances {}
    foreach point $points {
        lassign $point u v
        set best -1
        set nearest 1e30
        set index 0
        foreach unit $units {
            lassign $unit cu cv
            set distance [expr {max(abs($u - $cu), abs($v - $cv))}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        lappend owners $best
        lappend distances $nearest
    }
    list $owners $distances
}

# first units by farthest point from the logic's middle point
set sorted_u [lsort -integer [lmap point $points { lindex $point 0 }]]
set sorted_v [lsort -integer [lmap point $points { lindex $point 1 }]]
set units [list [list [lindex $sorted_u [expr {$total / 2}]] [lindex $sorted_v [expr {$total / 2}]]]]
lassign [assign $points $units] owners distances
while {[llength $units] < $count} {
    set farthest 0
    set index 0
    set far_index 0
    foreach distance $distances {
        if {$distance > $farthest} {
            set farthest $distance
            set far_index $index
        }
        incr index
    }
    set new [lindex $points $far_index]
    lappend units $new
    set index 0
    foreach point $points {
        lassign $point u v
        lassign $new cu cv
        set distance [expr {max(abs($u - $cu), abs($v - $cv))}]
        if {$distance < [lindex $distances $index]} {
            lset distances $index $distance
            lset owners $index [expr {[llength $units] - 1}]
        }
        incr index
    }
}

# each unit moves to the middle of its cells' extent and then onto the logic cell nearest that
# middle, so that it stands where there are rows; a few rounds shrink the largest distance
for {set round 0} {$round < 6} {incr round} {
    set extents [lrepeat $count {}]
    foreach point $points owner $owners {
        lassign $point u v
        set extent [lindex $extents $owner]
        if {$extent eq {}} {
            set extent [list $u $u $v $v]
        } else {
            lassign $extent u0 u1 v0 v1
            set extent [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
        }
        lset extents $owner $extent
    }
    set middles [lmap extent $extents {
        lassign $extent u0 u1 v0 v1
        list [expr {($u0 + $u1) / 2}] [expr {($v0 + $v1) / 2}]
    }]
    set snapped $middles
    set gaps [lrepeat $count 1e30]
    foreach point $points owner $owners {
        lassign $point u v
        lassign [lindex $middles $owner] cu cv
        set distance [expr {max(abs($u - $cu), abs($v - $cv))}]
        if {$distance < [lindex $gaps $owner]} {
            lset gaps $owner $distance
            lset snapped $owner $point
        }
    }
    set units $snapped
    lassign [assign $points $units] owners distances
    puts [format "spares: round %d, farthest logic cell %.1f um from its unit" $round \
        [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}]]
}

# the rows' occupied spans, sorted, from every placed cell and macro
set ::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set bottoms [lsort -integer -unique [lmap row $::rows { lindex $row 0 }]]
set ::taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    foreach bottom $bottoms {
        if {$bottom >= [$box yMin] && $bottom < [$box yMax]} { dict lappend ::taken $bottom [list [$box xMin] [$box xMax]] }
    }
}
dict for {bottom spans} $::taken {
    dict set ::taken $bottom [lsort -integer -index 0 $spans]
}

# the free site nearest x, y in the rows within a few row heights: the gaps between occupied spans
# are searched outward from x. the cell is fixed there
proc place_spare {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row $::rows {
        lassign $row bottom left right site orient
        set dy [expr {abs($bottom - $y)}]
        if {$dy > 8 * $height} continue
        set spans [expr {[dict exists $::taken $bottom] ? [dict get $::taken $bottom] : {}}]
        set gaps [list $left]
        foreach span $spans { lappend gaps {*}$span }
        lappend gaps $right
        set index [lsearch -bisect -integer -index 0 $spans $x]
        for {set step 0} {$step < 60} {incr step} {
            foreach gap [list [expr {$index + $step + 1}] [expr {$index - $step + 1}]] {
                if {$gap < 0 || $gap > [llength $spans]} continue
                set low [expr {max([lindex $gaps [expr {2 * $gap}]], $left)}]
                set high [expr {min([lindex $gaps [expr {2 * $gap + 1}]], $right)}]
                set low [expr {$left + (($low - $left + $site - 1) / $site) * $site}]
                if {$high - $low < $width} continue
                set place [expr {min(max($left + (($x - $width / 2 - $left) / $site) * $site, $low), $high - $width)}]
                set place [expr {$left + (($place - $left) / $site) * $site}]
                if {$place < $low} { set place $low }
                set distance [expr {abs($place + $width / 2 - $x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $place $bottom $orient] }
            }
        }
    }
    if {$best eq ""} { error "spares: no free site near [$inst getName]" }
    lassign $best distance place bottom orient
    $inst setOrient $orient
    $inst setLocation $place $bottom
    $inst setPlacementStatus FIRM
    set spans [expr {[dict exists $::taken $bottom] ? [dict get $::taken $bottom] : {}}]
    dict set ::taken $bottom [lsort -integer -index 0 [linsert $spans 0 [list $place [expr {$place + $width}]]]]
}

# the units, each a tie cell and its mix around its point, off the macros. spare gates, tie cells and
# tie nets are dont_touch, so repair and the tree builder leave them
set core [$block getCoreArea]
set clearance [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set unit_index 0
foreach unit $units {
    lassign $unit u v
    set x [expr {($u + $v) / 2}]
    set y [expr {($u - $v) / 2}]
    foreach box $macros {
        set x0 [expr {[$box xMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y0 [expr {[$box yMin] - $clearance}]
        set y1 [expr {[$box yMax] + $clearance}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set way [lindex [lsort -integer -index 0 [list [list [expr {$x - $x0}] x $x0] [list [expr {$x1 - $x}] x $x1] \
            [list [expr {$y - $y0}] y $y0] [list [expr {$y1 - $y}] y $y1]]] 0]
        set [lindex $way 1] [lindex $way 2]
    }

    set tie [odb::dbInst_create $block $tie_master spare_${unit_index}_tie]
    set net [odb::dbNet_create $block spare_${unit_index}_tie_net]
    [$tie findITerm [[lindex [lmap term [$tie_master getMTerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }] 0] getName]] connect $net
    place_spare $tie $x $y
    $tie setDoNotTouch 1
    set cell_index 0
    foreach master $mix {
        set inst [odb::dbInst_create $block $master spare_${unit_index}_${cell_index}]
        foreach term [$master getMTerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
                [$inst findITerm [$term getName]] connect $net
            }
        }
        place_spare $inst $x $y
        # flip-flops stay free of dont_touch, since the tree builder stops on one
        if {![regexp {^(SDF|DFF)} [$master getName]]} { $inst setDoNotTouch 1 }
        incr cell_index
    }
    $net setDoNotTouch 1
    incr unit_index
}
puts "spares: $unit_index units of [llength $mix] cells and a tie cell"
