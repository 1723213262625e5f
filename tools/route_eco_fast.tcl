# The speed grade's repair of the routed design. Sign-off's slow corner takes
# the wires at 1.12 times the nominal capacitance that this repair extracts,
# which left a track map read path 0.07 ns short at 8.0 ns. So 1.2% of the
# period and 12% of the wire capacitance near a limit are held for it, and
# 0.1 ns of setup on top, since the repair's quick extraction of the same
# path still read 0.08 ns better than sign-off's.
source [file join [file dirname [info script]] .. flow modes.tcl]
repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 -fill_share 0.012 -extract_args [list -ext_model_file $::env(RCX_RULES)]
