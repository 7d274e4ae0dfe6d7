# a round of edits on the routed database: the edits, placement of new and resized cells only,
# routing of the nets that they touch, fill and supply connection, timed on extracted parasitics
# before and after
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# parasitics extracted as sign-off does, before the edits and after
source [file join [file dirname [info script]] extract.tcl]
proc extract {name} {
    set spef [file join $::env(ECO_DIR) $name.spef]
    extract_to $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
proc timing {when} {
    note [format "%s: setup %+.1f ps at slow (TNS %.1f), hold %+.1f ps at fast" $when \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
}
extract routed
timing before

# the edits, one a line: size INSTANCE MASTER, buffer INSTANCE/PIN MASTER, remove INSTANCE,
# connect INSTANCE PIN NET, disconnect INSTANCE PIN
set edits {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} { lappend edits $line }
}
close $handle
note "[llength $edits] edits from $::env(ECO_EDITS)"

# names as timing reports them, or as the database keeps them with escaped brackets
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}
proc terms {master direction} {
    lmap term [$master getMTerms] {
        expr {[$term getIoType] eq $direction && [$term getSigType] in {SIGNAL CLOCK} ? [$term getName] : [continue]}
    }
}
# a master's pins as shapes, to tell whether a swap keeps every wire where it ends
proc outline {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach term [lsort [lmap term [$master getMTerms] { $term getName }]] {
        foreach pin [[$master findMTerm $term] getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes $term [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}

# spares, their tie nets and the clock distribution are dont_touch: an edit that names one lifts
# the mark for itself only and puts it back
proc held_off {objects body} {
    set marks {}
    foreach object $objects {
        if {$object eq "NULL"} continue
        lappend marks $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $body
    foreach {object mark} $marks { $object setDoNotTouch $mark }
}

set moved {}
set touched {}
set added 0
set removed 0
set resized 0
set counter 0
set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
remove_fillers
source $::env(ECO_FASTROUTE)
global_route -start_incremental
foreach edit $edits {
    set words [split [regsub -all {\s+} $edit " "]]
    switch -- [lindex $words 0] {
        size {
            lassign $words - name cell
            set inst [instance $name]
            set old [$inst getMaster]
            set new [master $cell]
            set same [expr {[outline $old] eq [outline $new]}]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {!$same} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
                }
                lappend moved $inst
            }
            $inst swapMaster $new
            $inst setDoNotTouch $held
            incr resized
            note "sized $name from [$old getName] to $cell[expr {$same ? ", wires kept" : ""}]"
        }
        buffer {
            lassign $words - target cell
            set master [master $cell]
            while {[$block findInst eco_buffer_$counter] ne "NULL"} { incr counter }
            set inst [odb::dbInst_create $block $master eco_buffer_$counter]
            set output [odb::dbNet_create $block eco_net_$counter]
            set slash [string last / $target]
            if {$slash >= 0} {
                # in front of one load pin, beside it
                set load [instance [string range $target 0 [expr {$slash - 1}]]]
                set iterm [$load findITerm [string range $target [expr {$slash + 1}] end]]
                if {$iterm eq "NULL"} { error "eco: no pin $target" }
                set net [$iterm getNet]
                lassign [$load getLocation] x y
                $iterm disconnect
                $iterm connect $output
                [$inst findITerm [lindex [terms $master INPUT] 0]] connect $net
                lappend touched $net $output
            } else {
                # after a net's driver, beside it, so that the buffer drives the net's wire and loads
                set net [$block findNet $target]
                if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $target]] }
                if {$net eq "NULL"} { error "eco: no net $target" }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} { error "eco: $target has no driver" }
                set source [$driver getInst]
                set held [list [$net isDoNotTouch] [$source isDoNotTouch]]
                $net setDoNotTouch 0
                $source setDoNotTouch 0
                lassign [$source getLocation] x y
                $driver disconnect
                $driver connect $output
                [$inst findITerm [lindex [terms $master INPUT] 0]] connect $output
                [$inst findITerm [lindex [terms $master OUTPUT] 0]] connect $net
                $net setDoNotTouch [lindex $held 0]
                $source setDoNotTouch [lindex $held 1]
                if {[$net getSigType] eq "CLOCK"} {
                    $output setSigType CLOCK
                    $inst setDoNotTouch [lindex $held 0]
                }
                lappend touched $net $output
                set output ""
            }
            if {$output ne ""} { [$inst findITerm [lindex [terms $master OUTPUT] 0]] connect $output }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved $inst
            incr added
            note "buffered $target with eco_buffer_$counter ($cell) on [$net getName]"
        }
        remove {
            lassign $words - name
            set inst [instance $name]
            set master [$inst getMaster]
            set input [[$inst findITerm [lindex [terms $master INPUT] 0]] getNet]
            set output [[$inst findITerm [lindex [terms $master OUTPUT] 0]] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $input
            }
            if {[llength [$output getBTerms]]} { error "eco: $name drives a port" }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            lappend touched $input
            incr removed
            note "removed $name ([$master getName])"
        }
        connect {
            lassign $words - name pin net_name
            set inst [instance $name]
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            # a net that no cell drives yet is the output of a spare that the list puts to use
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                note "new net $net_name"
            }
            set old [$iterm getNet]
            held_off [list $inst $net $old] {
                if {$old ne "NULL"} { $iterm disconnect }
                $iterm connect $net
            }
            if {$old ne "NULL"} { lappend touched $old }
            lappend touched $net
            note "connected $name/$pin to $net_name"
        }
        disconnect {
            lassign $words - name pin
            set inst [instance $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is on no net" }
            set old [$iterm getNet]
            held_off [list $inst $old] { $iterm disconnect }
            lappend touched $old
            note "disconnected $name/$pin"
        }
        default { error "eco: cannot read the edit '$edit'" }
    }
}

# only new and resized cells move: every other cell is locked around the legalisation
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $moved]} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
    }
}
check_placement

# touched nets are routed again from what is left of their wires: the incremental global route takes
# off the parts that no longer fit their pins, so the long wires of the clock distribution stay
set rerouted [lsort -unique [lmap net $touched { $net getName }]]
# the clock distribution's nets that are routed again keep their layers; the others are left alone
if {[info exists ::env(NET_ROUTING_TCL)] && $::env(NET_ROUTING_TCL) ne ""} {
    source $::env(NET_ROUTING_TCL)
    distribution_routing [lmap name $rerouted { expr {[string match clknet_dist_* $name] ? [list [$block findNet $name]] : [continue]} }]
}
global_route -end_incremental
set drc [file join $::env(ECO_DIR) drc.rpt]
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc
    incr antenna_rounds
}

# shorts, spacing and antennas left by the routing stop the stage
set violations 0
if {[file exists $drc]} {
    set handle [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
note "routing violations $violations, antenna violations [check_antennas]"
if {$violations || [check_antennas]} { error "eco: the routing left violations, see $drc" }

# fill with the masters that the routed layout used, and the supplies joined again
filler_placement $fillers
global_connect
check_placement

if {[info exists ::env(ECO_CHECKS_TCL)] && $::env(ECO_CHECKS_TCL) ne ""} { source $::env(ECO_CHECKS_TCL) }

note "cells added $added, removed $removed, resized $resized; nets rerouted [llength $rerouted]"
foreach name $rerouted { note "rerouted $name" }
extract eco
timing after
close $report
write_db $::env(ECO_OUT)
