include = ["signoff/csc_fast.limits.toml", "signoff/csc.common.toml", "signoff/csc_sources.toml"]
design = "fast/design.json"
patience = 4

[vars]
layout = "build/csc_fast"

[files]
synth = "build/fast/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the grade's core period comes first, and the base's constraints take it
[[mode]]
name = "func"
sdc = ["constraints/csc_fast.sdc", "constraints/csc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_shift.sdc"]

[power]
mode = "func"
workload = "+test=workload +cases=build/metal/src/tests/cases +period_ns=8.0"
from_ns = "active_start_ns"

# Runs beyond the twelve that fast/design.json may list, on the
# patched copy at the grade's period. Coverage and mutants play them, the
# bench check and a release run do not.
[[extra_bench]]
top = "csc_tb"
files = ["build/metal/src/tb/csc_tb_pkg.sv", "build/metal/src/tb/csc_tb_ahb.sv", "build/metal/src/tb/csc_tb_source.sv", "build/metal/src/tb/csc_tb_syn.sv", "build/metal/src/tb/csc_tb_dop.sv", "build/metal/src/tb/csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=parallel_lane +cases=build/metal/src/tests/cases +period_ns=8.0", "+test=seed_change +cases=build/metal/src/tests/cases +period_ns=8.0", "+test=rounding_edge +cases=build/metal/src/tests/cases +period_ns=8.0"]

# The runs for the gap work and the core reset faults, in the copy's bench
# with tb/csc_tb_faults.patch applied (make faults-bench). Sign-off may not
# reach inside the design, so the checks of the table macros' address and
# write data under a reset run only in make bench-faults.
[[extra_bench]]
top = "csc_tb"
files = ["build/metal/faults/tb/csc_tb_pkg.sv", "build/metal/faults/tb/csc_tb_ahb.sv", "build/metal/faults/tb/csc_tb_source.sv", "build/metal/faults/tb/csc_tb_syn.sv", "build/metal/faults/tb/csc_tb_dop.sv", "build/metal/faults/tb/csc_tb_faults.sv", "build/metal/faults/tb/csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gap_overlap +cases=build/metal/src/tests/cases +period_ns=8.0", "+test=reset_read +cases=build/metal/src/tests/cases +period_ns=8.0", "+test=reset_table +cases=build/metal/src/tests/cases +period_ns=8.0", "+test=ahb_reset_take +cases=build/metal/src/tests/cases +period_ns=8.0"]

[decks]
extra_rules = false
