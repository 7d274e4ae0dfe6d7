# the chains are stitched again once the tree is built, leaf by leaf. stitched by location alone, two
# flops out of three met a neighbour on another leaf, and each such link needed hold buffers
set block [ord::get_db_block]

proc scan_is_buffer {inst} {
    regexp {^(BUFx|HB[0-9]x|INVx|CKINVDCx)} [[$inst getMaster] getName]
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# the buffer that drives a net, if the net has no other use
proc scan_lone_driver {net} {
    if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return "" }
    set source [$input getNet]
    if {$source ne "NULL" && [llength [$source getBTerms]]} { return "" }
    return [$driver getInst]
}

# buffers left driving nothing go, back to the nearest net that has other loads
proc scan_prune {net} {
    set pruned 0
    while {$net ne "NULL"} {
        set inst [scan_lone_driver $net]
        if {$inst eq ""} break
        set source [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr pruned
        set net $source
    }
    return $pruned
}

# chains of this level: each ends in its scan output buffer
set chains {}
foreach inst [$block getInsts] {
    if {![regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> index]} continue
    set in [$block findBTerm "scan_in\[$index\]"]
    if {$in eq "NULL"} { set in [$block findBTerm scan_in] }
    if {$in eq "NULL"} { error "scan: no scan input for [$inst getName]" }

    # the chain's head: the scan input's net, or the net of its port buffer
    set head [$in getNet]
    set loads [scan_loads $head]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
        set head [[[lindex $loads 0] getInst] findITerm Y]
        set head [$head getNet]
    }
    lappend chains [list $index $head $inst]
}
set chains [lsort -integer -index 0 $chains]
set count [llength $chains]
if {!$count} { error "scan: no stitched chain to stitch again" }

# every scan input and every chain end is let go, with the repair buffers between them
set flops {}
set freed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
        $si disconnect
        lappend freed $net
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "scan: [$inst getName] has no clock" }
    lassign [$inst getLocation] x y
    lappend flops [list [$clock getName] $x $y $inst]
}
foreach chain $chains {
    set pin [[lindex $chain 2] findITerm A]
    lappend freed [$pin getNet]
    $pin disconnect
}
set pruned 0
foreach net [lsort -unique $freed] {
    if {[$block findNet [$net getName]] eq "NULL"} continue
    incr pruned [scan_prune $net]
}

# leaves in strips of equal count from west to east, by the middle of each leaf, and each strip in
# rows that alternate direction; within a leaf the flops go the same way
set leaves [dict create]
foreach flop $flops {
    dict lappend leaves [lindex $flop 0] [lrange $flop 1 3]
}
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach member $members {
        incr sx [lindex $member 0]
        incr sy [lindex $member 1]
    }
    set n [llength $members]
    lappend order [list [expr {$sx / $n}] [expr {$sy / $n}] $members]
}
set order [lsort -integer -index 0 $order]
set total [llength $flops]

set sequence {}
set placed 0
set strip {}
set strips {}
foreach leaf $order {
    lappend strip $leaf
    incr placed [llength [lindex $leaf 2]]
    if {$placed >= ([llength $strips] + 1) * $total / $count} {
        lappend strips $strip
        set strip {}
    }
}
if {[llength $strip]} { lappend strips $strip }
foreach strip $strips {
    set rows {}
    foreach leaf $strip {
        lassign $leaf x y members
        set row [expr {$y / $band}]
        lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $members $row]
    }
    set rows [lsort -integer -index 1 $rows]
    set rows [lsort -integer -index 0 $rows]
    foreach leaf $rows {
        set members {}
        foreach member [lindex $leaf 2] {
            lassign $member x y inst
            set row [expr {$y / $band}]
            lappend members [list $row [expr {[lindex $leaf 3] % 2 ? -$x : $x}] $inst]
        }
        set members [lsort -integer -index 1 $members]
        set members [lsort -integer -index 0 $members]
        foreach member $members { lappend sequence [lindex $member 2] }
    }
}

# equal chains along that order
set longest 0
set links 0
for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] index head buffer
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous $head
    set previous_leaf ""
    foreach inst [lrange $sequence $first $last] {
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links }
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    [$buffer findITerm A] connect $previous
    lassign [[lindex $sequence $last] getLocation] x y
    $buffer setLocation $x $y
    set longest [expr {max($longest, $last - $first + 1)}]
}

puts "scan: $total flops on [dict size $leaves] clock leaves stitched again into $count chains, the longest $longest, with $links links between leaves; $pruned repair buffers taken out"
if {$longest > 400} { puts "scan: FAIL a chain of $longest flops exceeds 400" }
