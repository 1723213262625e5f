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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xreq", "u_regs.xack", "u_regs.irq"]
reason = "the request and acknowledge levels of the four-phase handshake and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core reset as the AHB side sees it, through the synchronizer of its view"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xaddr", "u_ahb.xwrite", "u_ahb.xwdata"]
reason = "held from before the request level rises until the acknowledge is seen, and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata", "u_regs.xerr"]
reason = "loaded before the acknowledge level rises and held, without reset, until the core takes the next request, so a core reset does not change them while the AHB side may still take them on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes from the core clock to the fabric clock"

[[allow]]
what = "constant_output"
names = ["dop_tdata[55]", "dop_tdata[56]", "dop_tdata[57]", "dop_tdata[58]", "dop_tdata[59]", "dop_tdata[60]", "dop_tdata[61]", "dop_tdata[62]", "dop_tdata[63]"]
reason = "bits 63:55 of the Doppler record are specified as zero"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite signals that a slave of single word accesses does not need: bursts are served as single transfers, protection is not checked, and IDLE and BUSY, which both get a zero-wait OKAY, differ only in htrans[0]"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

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
