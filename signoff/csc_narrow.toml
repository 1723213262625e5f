include = ["signoff/csc.limits.toml", "signoff/csc_modes.toml", "signoff/csc.common.toml", "signoff/csc_narrow_sources.toml"]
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
workload = "+test=workload +cases=build/metal/src/tests/cases"
from_ns = "active_start_ns"

[decks]
extra_rules = false

# Runs beyond the twelve that design.json may list. Coverage and mutants play
# them, the bench check and a release run do not.
[[extra_bench]]
top = "csc_tb"
files = ["build/metal/src/tb/csc_tb_pkg.sv", "build/metal/src/tb/csc_tb_ahb.sv", "build/metal/src/tb/csc_tb_source.sv", "build/metal/src/tb/csc_tb_syn.sv", "build/metal/src/tb/csc_tb_dop.sv", "build/metal/src/tb/csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=parallel_lane +cases=build/metal/src/tests/cases", "+test=seed_change +cases=build/metal/src/tests/cases", "+test=rounding_edge +cases=build/metal/src/tests/cases"]

# The runs for the gap work and the core reset faults, in the copy's bench
# with tb/csc_tb_faults.patch applied (make faults-bench). Sign-off may not
# reach inside the design, so the checks of the table macros' address and
# write data under a reset run only in make bench-faults.
[[extra_bench]]
top = "csc_tb"
files = ["build/metal/faults/tb/csc_tb_pkg.sv", "build/metal/faults/tb/csc_tb_ahb.sv", "build/metal/faults/tb/csc_tb_source.sv", "build/metal/faults/tb/csc_tb_syn.sv", "build/metal/faults/tb/csc_tb_dop.sv", "build/metal/faults/tb/csc_tb_faults.sv", "build/metal/faults/tb/csc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gap_overlap +cases=build/metal/src/tests/cases", "+test=reset_read +cases=build/metal/src/tests/cases", "+test=reset_table +cases=build/metal/src/tests/cases", "+test=ahb_reset_take +cases=build/metal/src/tests/cases"]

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
