include = ["signoff/csc.limits.toml", "signoff/csc_modes.toml", "signoff/csc_doppler_record.common.toml", "signoff/csc_sources.toml"]
design = "eco/metal/design.json"
patience = 4

[vars]
start = "build/csc_spare"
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
plusargs = ["+test=parallel_lane +cases=build/metal/src/tests/cases", "+test=seed_change +cases=build/metal/src/tests/cases", "+test=rounding_edge +cases=build/metal/src/tests/cases"]

[decks]
extra_rules = false

# A metal-only change on csc_spare's layout: cells, places and fill as they
# were, and the layers that the change does not reach. The register area's
# Metal2 and Metal3 are too full for the new nets' runs, so these take Metal4
# and Metal5 as well (runs/metal_2.rst lists each changed layer and why).
[frozen]
start = "$start/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.2's change is built from spare cells in metal and vias alone"

# Targets of the metal ECO, from eco/metal/netlist_patch.txt: 11 gates and 2
# flops, all taken from spares, so no cell is added, moved, resized or
# removed. The patch makes 13 new nets (11 of its own and the outputs of the
# two registers) and changes the pins of 24 existing ones, and the spares
# that it takes leave loads on at most 10 tie nets of their clusters. With
# every other wire held, the router moves no neighbour, so the bound on
# rerouted nets is those 47 and a fifth more for nets that a second routing
# round must move off a new wire.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56
