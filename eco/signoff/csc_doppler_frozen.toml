# generated: eco/doppler.tcl lists the start cells that the ECO removes, and make csc-doppler-frozen-record writes this file
[frozen]
start = "$release/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the ECO removes the tie cells of dop_tdata[54:42], which now carry the record fields"
except = [
  "_66563__1",
  "_66564__2",
  "_66565__3",
  "_66566__4",
  "_66567__5",
  "_66568__6",
  "_66569__7",
  "_66570__8",
  "_66571__9",
  "_66572__10",
  "_66573__11",
  "_66574__12",
  "_66575__13",
]
