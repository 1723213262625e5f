include = ["signoff/csc.limits.toml", "signoff/csc_doppler.common.toml", "signoff/csc_sources.toml"]
design = "eco/doppler/design.json"
patience = 4

[vars]
release = "build/csc_doppler"
layout = "build/csc_spare"

# the spare cells carry no function, so the netlist is release 1.1's
[files]
synth = "build/doppler/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
mode = "func"
workload = "+test=workload +cases=build/doppler/src/tests/cases"
from_ns = "active_start_ns"

[frozen]
start = "$release/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "spare cells go into filler runs of the released layout, and no start cell moves"

# Targets from the spare-cell plan: 65 clusters of 18 cells. Each cluster
# makes five tie nets (325), and the router may reroute neighbours to reach
# the new pins, about one for every two new cells in the release 1.1 ECO
# (163 for 291 cells), so the bound is 325 and 585 more.
[[goal]]
figure = "cells_added"
max = 1170

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 910
