read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M2]

# an M2 blockage over each cell that the edit list connects, clear of its rails. The input pins are
# M1 shapes inside the cell, so every way into them lands on the blockage.
set rail 36
set handle [open $::env(FAULT_EDITS)]
foreach line [split [read $handle] \n] {
    lassign [split [regsub -all {\s+} [string trim [regsub {#.*} $line {}]] " "]] kind name pin
    if {$kind ne "connect"} continue
    set cell [[$block findInst $name] getBBox]
    set box [list [$cell xMin] [expr {[$cell yMin] + $rail}] [$cell xMax] [expr {[$cell yMax] - $rail}]]
    odb::dbObstruction_create $block $layer {*}$box
    puts "fault: M2 blockage $box over $name, whose pin $pin the edits connect"
}
close $handle

write_db $::env(FAULT_OUT)
