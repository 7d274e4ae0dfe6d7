create_clock -name clk -period 959 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional operation. the layout flow leaves it free, so that it gets an input
# buffer and a tree, and the shift paths from it get their hold repaired
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# the views for the top are written without drivers, whose slow Liberty would enter every arc
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# bus registers in the channel and at every tile pin
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 600 $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 600 $outputs
