# cell stream and clock on the north edge, results on the south edge, both at the column's centre; the rest on the west
source $::env(FLOW_DIR)/emsplit/column.tcl
lassign [column_edges] column_left column_right
set middle [expr {($column_left + $column_right) / 2}]

proc pin_names {patterns} {
    lmap port [get_ports -quiet $patterns] { get_name $port }
}

set_io_pin_constraint -pin_names [pin_names clk] -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [pin_names {cs_*}] -region top:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [pin_names {res_*}] -region bottom:[expr {$middle - 70}]-[expr {$middle + 70}]

# frame and reset pins at the mouth of the centre channel, where their registers have room
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster $::env(TOP_TILE)]
set channel_bottom [expr {round($::env(TOP_MARGIN) / 0.27) * 0.27 + double([$tile getHeight]) / $dbu}]
set_io_pin_constraint -pin_names [pin_names {frame_* rst_n}] -region left:[expr {$channel_bottom + 2}]-[expr {$channel_bottom + $::env(TOP_CHANNEL) - 2}]

# scan ports of the north tiles on the north part of the edge and the south tiles' on the south part,
# so that their wires cross the tile rows and leave the centre channel to the buses
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set rows [tile_rows]
set north {}
set south {}
set others {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set sides [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(TOP_TILE)} continue
        dict get $rows [$inst getName]
    }]]
    lappend [expr {[llength $sides] == 1 ? [lindex $sides 0] : "others"}] [$bterm getName]
}
if {[llength $north]} {
    set_io_pin_constraint -pin_names $north -region left:[expr {$channel_bottom + $::env(TOP_CHANNEL) + 1}]-[expr {$die_height - 1}]
}
if {[llength $south]} {
    set_io_pin_constraint -pin_names $south -region left:1-[expr {$channel_bottom - 1}]
}
set_io_pin_constraint -pin_names $others -region left:*
