# the first register of the core clock has its clock pin on a spare tie-low net
source [file join [file dirname [info script]] clock_spares.tcl]
set clock_pin [$first findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet spare_91_tie0_1]
