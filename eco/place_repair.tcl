# The placement stage does not pass the pin-swap setting on, and the repair
# would otherwise rebuild logic cones, which the frozen netlist does not allow.
set ::env(SKIP_PIN_SWAP) 1
source [file join [file dirname [info script]] .. flow place_repair.tcl]
