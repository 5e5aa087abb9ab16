# ROUTER CHECKS
set wiring_faults [check_wiring]
if {$wiring_faults > 0} { stage_error "$wiring_faults wiring faults (opens, dead ends or rings)" }
