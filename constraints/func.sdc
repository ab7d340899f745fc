# Pangani-PRD functional mode

set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Test inputs
# Hold scan enable and test mode low: no chain shifts and no reset synchronizer is bypassed.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraints environment.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
