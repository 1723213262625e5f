# The narrow revision's repair of the routed design. Sign-off's extraction
# read a column SRAM output at 69.3 fF where this repair had kept it under the
# 64 fF limit, so 1.2% of the period is held for fill and 12% of the wire
# capacitance near a limit.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -hold_margin 0.05 -fill_share 0.012 -extract_args [list -ext_model_file $::env(RCX_RULES)]
