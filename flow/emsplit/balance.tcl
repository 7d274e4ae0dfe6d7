# after the tree: each branch's pads are set so that its registers' mean arrival at SS meets the
# tile flip-flops' mean, and every clock gate whose registers still come early gets pads ahead of it
set block [ord::get_db_block]
set pad_cell [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)]

proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# register clock pins below a net, through buffers and, unless told otherwise, clock gates
proc registers_below {net {through_gates 1}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master] || ($through_gates && [string match ICG* $master])} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$out getNet] $through_gates]
                }
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend found $iterm
        }
    }
    return $found
}

# clock gates below a net, through buffers
proc gates_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend found {*}[gates_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    if {![llength $iterms]} {
        error "balance: no registers to take a mean over"
    }
    set times [lmap iterm $iterms { arrival $iterm }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# the tile's internal latency from its slow view at a pin slew: the shortest and longest clock paths
proc view_table {text kind slew} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> template values]} {
        error "balance: no ${kind}_clock_tree_path in the tile's slow view"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $slew} { incr i }
    lassign [lrange $index [expr {$i - 1}] $i] s0 s1
    lassign [lrange $values [expr {$i - 1}] $i] v0 v1
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) */$::env(TOP_TILE)_slow.lib]
set handle [open $lib]
set view [read $handle]
close $handle

# a pad ahead of a pin, on its cell's place until the detailed placement moves it beside
proc add_pad {name pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$pin getNet]
    set box [[$pin getInst] getBBox]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_PAD_BUFFER)] clkbuf_pad_$name]
    set out [odb::dbNet_create $block clknet_pad_$name]
    $out setSigType CLOCK
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set load [$pin getInst]
    set held [list [$net isDoNotTouch] [$load isDoNotTouch]]
    $net setDoNotTouch 0
    $load setDoNotTouch 0
    $pin disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $pin connect $out
    $net setDoNotTouch [lindex $held 0]
    $load setDoNotTouch [lindex $held 1]
    set_dont_touch [$inst getName]
    return $inst
}

# the target: the tile flip-flops' mean. the view's shortest path carries the early derate and its
# longest the late one, so the shortest is scaled to late before the two are averaged
estimate_parasitics -placement
set early_to_late [expr {1.05 / 0.95}]
set tile_means {}
foreach tile [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(TOP_TILE) ? $inst : [continue]} }] {
    set pin [$tile findITerm clk]
    set name [$tile getName]/clk
    set slew [get_property [get_pins $name] slew_max_rise]
    set shortest [view_table $view min $slew]
    set longest [view_table $view max $slew]
    lappend tile_means [expr {[arrival $pin] + ($early_to_late * $shortest + $longest) / 2}]
    puts [format "balance: %s at %.1f ps, slew %.1f ps, its flip-flops %.1f to %.1f ps" $name [arrival $pin] $slew \
        [expr {[arrival $pin] + $early_to_late * $shortest}] [expr {[arrival $pin] + $longest}]]
}
set target [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}]
puts [format "balance: tile flip-flops' mean %.1f ps" $target]

# the chain of pads from a branch's leaf net to its root net
proc chain {group} {
    lassign [dict get $::branches $group] leaf_net root_net
    set pads {}
    set net $root_net
    while {$net ne $leaf_net} {
        set inst [[$net getFirstOutput] getInst]
        set pads [linsert $pads 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $pads
}

set pad_count 0
for {set round 0} {$round < 8} {incr round} {
    set changed 0
    dict for {group ends} $::branches {
        lassign $ends leaf_net root_net
        if {$group eq "gates"} {
            set means [lsort -real [lmap gate [gates_below $root_net] {
                mean_arrival [registers_below [[$gate findITerm GCLK] getNet]]
            }]]
            set level [lindex $means [expr {[llength $means] / 2}]]
        } else {
            set level [mean_arrival [registers_below $root_net]]
        }
        set pads [chain $group]
        set first [lindex $pads 0]
        set stage [expr {[arrival [$first findITerm Y]] - [arrival [$first findITerm A]]}]
        if {$stage <= 0} {
            error [format "balance: branch %s, pad %s has a delay of %s ps (%s to %s)" $group [$first getName] $stage \
                [arrival [$first findITerm A]] [arrival [$first findITerm Y]]]
        }
        set steps [expr {round(($target - $level) / $stage)}]
        puts [format "balance: round %d, branch %s at %.1f ps with %d pads, %+d" $round $group $level [llength $pads] $steps]
        for {set step 0} {$step < $steps} {incr step} {
            add_pad ${group}_[incr pad_count] [$first findITerm A]
            set first [lindex [chain $group] 0]
        }
        for {set step 0} {$step > $steps && [llength [chain $group]] > 1} {incr step -1} {
            set first [lindex [chain $group] 0]
            set out [[$first findITerm Y] getNet]
            set next [lindex [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
            $leaf_net setDoNotTouch 0
            $first setDoNotTouch 0
            $next setDoNotTouch 0
            [$next findITerm A] disconnect
            [$next findITerm A] connect $leaf_net
            odb::dbInst_destroy $first
            odb::dbNet_destroy $out
            $leaf_net setDoNotTouch 1
            $next setDoNotTouch 1
        }
        if {$steps > 0 || ($steps < 0 && [llength $pads] > 1)} { set changed 1 }
    }
    estimate_parasitics -placement
    if {!$changed} break
}

# clock gates whose registers still come early get pads ahead of them
set gates_root [lindex [dict get $::branches gates] 1]
set gates [gates_below $gates_root]
set first [lindex [chain centre] 0]
set stage [expr {[arrival [$first findITerm Y]] - [arrival [$first findITerm A]]}]
set gate_pads 0
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach gate $gates {
        set level [mean_arrival [registers_below [[$gate findITerm GCLK] getNet]]]
        set pin [$gate findITerm CLK]
        set steps [expr {round(($target - $level) / $stage)}]
        for {set step 0} {$step < $steps} {incr step} {
            add_pad gate_[incr gate_pads] $pin
            set changed 1
        }
    }
    estimate_parasitics -placement
    if {!$changed} break
}
set levels [lmap gate $gates { mean_arrival [registers_below [[$gate findITerm GCLK] getNet]] }]
puts [format "balance: %d clock gates, their registers' means %.1f to %.1f ps, %d pads ahead of them" \
    [llength $gates] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $gate_pads]

# what the branches came to; their pads are kept from repair
dict for {group ends} $::branches {
    foreach pad [chain $group] { $pad setDoNotTouch 1 }
    set root_net [lindex $ends 1]
    set times [lmap iterm [registers_below $root_net] { arrival $iterm }]
    puts [format "balance: branch %s, %d registers at %.1f to %.1f ps, mean %.1f, %d pads" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [llength [chain $group]]]
}
