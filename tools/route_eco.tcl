# The router's own repair on extracted wires, in both modes: it rebuffers and
# resizes, routes the changed nets again and takes back rounds that lose.
# Sign-off's slow corner takes the wires at 1.12 times the nominal capacitance
# that this repair extracts, which left a hit image output at 68.0 fF against
# its 64 fF limit and two slews 18 ps over theirs, so 1.2% of the period and
# 12% of the wire capacitance near a limit are held for it.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -hold_margin 0.05 -fill_share 0.012 -extract_args [list -ext_model_file $::env(RCX_RULES)]
