# core from the synthesized area with scan flops, at the tile's utilization and aspect ratio
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [expr {$area / ($::env(TILE_UTILIZATION) / 100.0)}]
set width [expr {ceil(sqrt($core / $::env(TILE_ASPECT)) / $site_width) * $site_width}]
set height [expr {ceil($core / $width / $row_height / 2) * 2 * $row_height}]
set margin $::env(TILE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: %.1f um2 of cells with scan flops, core %.3f x %.3f um" $area $width $height]
