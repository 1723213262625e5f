# The router's own repair on extracted wires, in both modes: it rebuffers and
# resizes, routes the changed nets again and takes back rounds that lose.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
