# the first spare flop joins the first register's clock net, its other pins still tied
source [file join [file dirname [info script]] clock_spares.tcl]
set clock_pin [[$block findInst spare_91_sdfrbpq_1] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$first findITerm CLK] getNet]
