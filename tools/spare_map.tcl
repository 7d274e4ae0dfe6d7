# gatesyn script: the logic of a metal change in the spare kinds alone
set_thread_count 1

foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
set_dont_use [split [string trim [read [open $::env(SPARE_DONT_USE)]]] \n]
set_port_buffer -none

read_rtl -top $::env(SPARE_TOP) $::env(SPARE_RTL)

# no clock, so the smallest mapping
synthesize -effort high -goal area

report_results
write_netlist $::env(SPARE_OUT)
