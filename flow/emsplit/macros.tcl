# tiles in two rows either side of the centre column, the south row mirrored so that every tile's pins face
# the centre channel; memories in two rows of four next to that channel, each pair facing its pins inward
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_TILE)} continue
    $inst getName
}]]
set tile [[$block findInst [lindex $tiles 0]] getMaster]
set width [expr {double([$tile getWidth]) / $dbu}]
set height [expr {double([$tile getHeight]) / $dbu}]
set pitch [expr {floor(($width + $channel) / 0.432) * 0.432}]
set row [expr {[llength $tiles] / 2}]
set west [expr {($row + 1) / 2}]
set south_y [expr {round($margin / 0.27) * 0.27}]
set north_y [expr {$south_y + $height + $channel}]

# tiles 2k and 2k+1 face each other across the channel in column k, counted from the west edge, so that
# every return-bus group of four consecutive tiles is a block of two columns around its channel stage
set index 0
foreach name $tiles {
    set k [expr {$index / 2}]
    set x [expr {$k < $west ? $margin + $k * $pitch : $die_width - $margin - ($row - $k) * $pitch + $pitch - $width}]
    set x [expr {round($x / 0.432) * 0.432}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation MX
    }
    incr index
}

# memories: a row of four above the centre channel and one below, in pairs around a shared channel
set memories [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
set ram [[$block findInst [lindex $memories 0]] getMaster]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set pair_channel $::env(TOP_RAM_CHANNEL)
set span [expr {4 * $ram_width + 3 * $pair_channel}]
source $::env(FLOW_DIR)/emsplit/column.tcl
lassign [column_edges] column_left column_right
set left [expr {($column_left + $column_right) / 2 - $span / 2}]
set middle [expr {$die_height / 2}]
set offset $::env(TOP_RAM_OFFSET)

set index 0
foreach name $memories {
    set k [expr {$index % 4}]
    set x [expr {round(($left + $k * ($ram_width + $pair_channel)) / 0.432) * 0.432}]
    set y [expr {$index < 4 ? $middle + $offset : $middle - $offset - $ram_height}]
    set y [expr {round($y / 0.27) * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$k % 2 ? "R0" : "MY"}]
    incr index
}
