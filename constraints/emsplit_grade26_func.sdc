create_clock -name clk -period 959 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# scan_en is low in functional operation. the layout flow leaves it free, so that it gets an input
# buffer and a tree, and the shift paths from it get their hold repaired
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en crosses the die to the far tiles, which takes more than a functional cycle. it is constant
    # in functional operation and its setup is timed in shift mode, so the flow checks only its hold here
    set_false_path -setup -from [get_ports scan_en]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# cell stream, results, reset and scan
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports frame_marker]]
set outputs [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 416 $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 416 $outputs

# frame marker
set_input_delay {*}$outside -min 0 [get_ports frame_marker]
set_input_delay {*}$outside -max 572 [get_ports frame_marker]

# the layout flow repairs output hold 25 ps beyond the budget. the register that stands for the mean
# arrival is the timer's choice in each session, and the output registers share more of the tree
# with one in the centre than with one in a tile (30.5 ps more reconvergence credit in the worst
# layout seen), so outputs must hold against either. inputs get no credit in any session and need
# no margin beyond the repair's own
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_output_delay {*}$outside -min -25 $outputs
}

# no setup through the scan ports in functional mode. with scan_en held at 0 the stitched netlist is
# proved equal to the RTL, which never reads scan_in and gives scan_out no function: CI runs that proof
# for the tile (make fit_tile-equiv), and sign-off's equiv and rtl checks run it on the top's final
# netlist. hold is still checked on both.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
