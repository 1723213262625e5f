include = ["signoff/csc.limits.toml", "signoff/csc_doppler.common.toml", "signoff/csc_narrow_sources.toml", "signoff/csc_narrow_doppler_frozen.toml"]
design = "eco/doppler/design.json"
patience = 4

[vars]
release = "build/csc_narrow"
layout = "build/csc_narrow_doppler"

[files]
synth = "build/doppler/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
mode = "func"
workload = "+test=workload +cases=build/doppler/src/tests/cases"
from_ns = "active_start_ns"

# Targets of the ECO, from the patch between the release's netlist and the
# patched one (scripts/eco_patch.py): 65 registers and 75 logic cells. Each
# may bring one more cell and one more net (tie cells, scan enable and fanout
# buffers, hold buffers, filler cells in the gaps beside it), and the router
# may reroute neighbours of the changed nets, so the bound is two and a half
# times the patch. No start cell may move.
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350
