# scan flops in place of plain ones, each on scan_en; the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation {*}$origin
        $flop setPlacementStatus $status
    }
    incr swapped
}

set others [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|DHL|DLL)}]]
puts "scan: $swapped flops swapped, $others plain sequential cells left"
if {$others} { error "scan: plain flops or latches without a scan twin remain" }
