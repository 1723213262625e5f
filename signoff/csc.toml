include = ["signoff/csc.limits.toml", "signoff/csc.common.toml", "signoff/csc_sources.toml"]
design = "design.json"
patience = 4

[vars]
layout = "build/csc"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
mode = "func"
workload = "test=workload"
from_ns = "active_start_ns"
