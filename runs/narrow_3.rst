Narrow 3: chains stitched again, rejected by the frozen netlist
===============================================================

The third narrow run kept the pin order in every repair (``eco/place_repair.tcl``) and stitched the chains again by the narrow placement with the base's stitch script, as the plan first asked. The narrowing step removed the base's lockup latches and scan enable tree for that. The layout routed without a violation (global route: total overflow 1,546, tightest area 107% west of the chirp tables, 0.2% of the die above 100%; routed repair: setup +0.303 ns, hold +0.056 ns).

``signoff run signoff/csc_narrow.toml -D base=build/eco/csc -D layout=build/eco/runs/narrow_4 --only placement,routing,antenna,frozen,equiv`` passed placement and antenna and failed the frozen netlist and the equivalence with the base's synthesized netlist::

   fail logic: 6566 changes: scan_out[1] (added), ahb_hrdata[10] (its logic differs from output15286.X+u_ahb.ahb_hrdata[10]$_DFFE_PN0P_.Q on), ...
   fail outputs: 2 of 166 outputs differ from the synthesised netlist: ahb_hrdata[6], ahb_hrdata[10]
   fail registers: 107 of 7616 registers' next states differ from the synthesised netlist: u_ahb.ahb_hrdata[10], u_ahb.ahb_hrdata[6], u_sense.u_fir.accumulate_last, ...
   fail loops: only in the final netlist: the loop through scan_out[1], the loop through net20567

The frozen-logic check counts a new scan input of a flop as a change of logic, so a new chain order alone gives one change for every flop. The equivalence misses come from stitching over chains that were already stitched. In the base two chains end on the registers of ``ahb_hrdata[6]`` and ``ahb_hrdata[10]``, whose outputs are also the scan outputs, and the stitch script, written for a netlist without chains, joined a new chain end to those nets and formed loops through ``scan_out[1]``.

Fix
---

The narrow revision keeps the base's chains, lockup latches and scan enable tree, and the stitch hook is left out of its placement (``eco/config.mk``). The chain list of the base is handed over with the revision unchanged. The longer chain wires across the narrowed outline are the cost, as the plan allows.

The routing, slack and electrical checks were not run on this layout.
