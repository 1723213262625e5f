include = ["signoff/csc.limits.toml", "signoff/csc_doppler_record.common.toml", "signoff/csc_sources.toml"]
design = "eco/metal/design.json"
patience = 4

[vars]
layout = "build/csc_metal"

[files]
synth = "build/metal/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[power]
mode = "func"
workload = "+test=workload +cases=build/metal/src/tests/cases"
from_ns = "active_start_ns"

# Runs beyond the twelve that eco/metal/design.json may list, on the copy
# that the metal change patches. Coverage and mutants play them, the bench
# check and a release run do not.
[[extra_bench]]
top = "csc_tb"
files = ["build/metal/src/tb/csc_tb_pkg.sv", "build/metal/src/tb/csc_tb_ahb.sv", "build/metal/src/tb/csc_tb_source.sv", "build/metal/src/tb/csc_tb_syn.sv", "build/metal/src/tb/csc_tb_dop.sv", "build/metal/src/tb/csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=parallel_lane +cases=build/metal/src/tests/cases", "+test=seed_change +cases=build/metal/src/tests/cases"]
