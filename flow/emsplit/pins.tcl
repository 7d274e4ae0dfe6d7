# cell stream and clock on the north edge, results on the south edge, both at the centre; the rest on the west
lassign [ord::get_die_area] left bottom right top
set middle [expr {($left + $right) / 2}]

proc pin_names {patterns} {
    lmap port [get_ports -quiet $patterns] { get_name $port }
}

set_io_pin_constraint -pin_names [pin_names clk] -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [pin_names {cs_*}] -region top:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names [pin_names {res_*}] -region bottom:[expr {$middle - 80}]-[expr {$middle + 80}]
set_io_pin_constraint -pin_names [pin_names {frame_* rst_n scan_*}] -region left:*
