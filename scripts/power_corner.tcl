# power of one level at one corner, with the switching activity of a sign-off run's workload
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# the run's activity file sets each pin's density (transitions per second) and duty through two
# internal commands of the timer, which this session lacks: give them over to set_power_activity,
# whose density is per unit of time of the constraints (ps)
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

with_output_to_variable text { report_power }
puts $text
foreach group {Total Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
        puts "power: no $group line in the report"
        exit 1
    }
}
puts [format "power %s %s: %.2f mW in all, %.2f mW in macros by their Liberty, %.2f mW in the level's own cells" \
    $::env(POWER_TOP) $::env(POWER_CORNER) [expr {$watts(Total) * 1e3}] [expr {$watts(Macro) * 1e3}] \
    [expr {($watts(Total) - $watts(Macro)) * 1e3}]]
