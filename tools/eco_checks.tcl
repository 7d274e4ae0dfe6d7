# wiring after the ECO's routing, by metal alone: opens, dead ends, rings and joints
set wiring_faults [check_wiring]
note "wiring faults $wiring_faults"
if {$wiring_faults} { error "eco: $wiring_faults wiring faults after routing" }
