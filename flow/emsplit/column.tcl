# edges of the centre column between the west and east tiles, as the outline and the tile placement set them
proc column_edges {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [[ord::get_db] findMaster $::env(TOP_TILE)]
    set count [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $::env(TOP_TILE)]]
    set width [expr {double([$tile getWidth]) / $dbu}]
    set pitch [expr {floor(($width + $::env(TOP_CHANNEL)) / 0.432) * 0.432}]
    set row [expr {$count / 2}]
    set west [expr {($row + 1) / 2}]
    set east [expr {$row - $west}]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set margin $::env(TOP_MARGIN)
    set left [expr {round(($margin + ($west - 1) * $pitch + $width) / 0.432) * 0.432}]
    set right [expr {round(($die_width - $margin - $east * $pitch + $pitch - $width) / 0.432) * 0.432}]
    return [list $left $right]
}

# the row of each tile as the macro placement puts it: in name order, even tiles north, odd ones south
proc tile_rows {} {
    set block [ord::get_db_block]
    set names [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TOP_TILE)} continue
        $inst getName
    }]]
    set rows {}
    set index 0
    foreach name $names {
        dict set rows $name [expr {$index % 2 ? "south" : "north"}]
        incr index
    }
    return $rows
}
