include = ["signoff/csc.limits.toml", "signoff/csc.common.toml", "signoff/csc_narrow_sources.toml"]
design = "design.json"
patience = 4

[vars]
base = "build/csc"
layout = "build/csc_narrow"

[files]
synth = "$base/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
mode = "func"
workload = "test=workload"
from_ns = "active_start_ns"

# The revision is cut from the base's placed database, whose netlist it keeps
# apart from buffers and sizes, with the base's scan chains.
[frozen]
start = "$base/3_place.def"
keep = ["logic", "pins", "pin_order"]
except = ["dop_*"]
reason = "the east strip goes to the Doppler block, so the dop_ pins move to the new east edge at their heights, in their order and on their layer"

# outline less the east strip of 9% of the free area
[[goal]]
figure = "die_area_um2"
max = 2575000
