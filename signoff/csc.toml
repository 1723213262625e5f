include = "signoff/csc.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/csc"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_ahb_up_sync.*"]
reason = "the core's view of the AHB reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "active_start_ns"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[coverage.exclude]]
module = "csc_ahb"
text = ["default: begin"]
reason = "the transfer state resets to READY and is only ever given one of its five named codes, so the default arm of its case is never taken"

[[coverage.exclude]]
module = "csc_trackmap"
text = ["bus_accept && bus_direct"]
reason = "the registers forward only reads of the hit image and of the four map banks (regions 0 to 4) to this port and end map writes themselves, so a write or a higher region never reaches it"
