# a 5:1 strip from the tiles: two rows of tiles either side of a centre column, one channel between the rows
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tiles [lsearch -all -inline -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $::env(TOP_TILE)]
set count [llength $tiles]
set tile [$db findMaster $::env(TOP_TILE)]
set width [expr {double([$tile getWidth]) / $dbu}]
set height [expr {double([$tile getHeight]) / $dbu}]
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)

# the west half of each row takes the odd tile
set row [expr {$count / 2}]
set west [expr {($row + 1) / 2}]
set east [expr {$row - $west}]
set pitch [expr {floor(($width + $channel) / 0.432) * 0.432}]
set edge [expr {round($margin / 0.27) * 0.27}]
set die_height [expr {2 * $edge + 2 * $height + $channel}]
set die_width [expr {ceil(5 * $die_height / 0.432) * 0.432}]
set column [expr {$die_width - 2 * $margin - ($west + $east) * $pitch}]
if {$column < $::env(TOP_COLUMN_MIN)} {
    error [format "outline: a centre column of %.1f um is narrower than %s um; make the tile taller" $column $::env(TOP_COLUMN_MIN)]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
puts [format "outline: %d tiles of %.2f x %.2f um, die %.2f x %.2f um, centre column %.1f um" \
    $count $width $height $die_width $die_height $column]
