# gatesyn script; settings come from the environment that tools.mk exports
set top $::env(SYNTH_TOP)
set libdir $::env(SYNTH_LIB_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first so that its units and flops lead
foreach vt {L R SL} {
    foreach group {SEQ_@VT_SS_nldm_220123.lib INVBUF_@VT_SS_nldm_220122.lib.gz AO_@VT_SS_nldm_211120.lib.gz OA_@VT_SS_nldm_211120.lib.gz SIMPLE_@VT_SS_nldm_211120.lib.gz} {
        read_liberty $libdir/asap7sc7p5t_[string map [list @VT ${vt}VT] $group]
    }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# flops only where a scan twin exists, and only the LVT ones
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* DFFHQN*_R DFFHQN*_SL}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $list
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates of the RTL stay, also those that are always on
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# a patched copy is built as the released netlist was, operator by operator, so that its netlist
# can be proved against the released layout with the change in
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} { set like [list -like $::env(SYNTH_LIKE)] }
synthesize -stages $::env(SYNTH_STAGES) {*}$like

report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/cells.txt
report_estimate > $::env(SYNTH_REPORT_DIR)/estimate.txt
write_register_record $::env(SYNTH_REPORT_DIR)/registers.tsv
report_choices > $::env(SYNTH_REPORT_DIR)/choices.txt
write_netlist $::env(SYNTH_OUT)
