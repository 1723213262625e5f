# a stage database of the router, or a DEF with the kit's LEF views
set layout $::env(LAYOUT)
if { ![file exists $layout] } {
  puts "FAIL inputs: no layout $layout"
  exit 1
}
if { [file extension $layout] eq ".def" } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

if { [info exists ::env(LIB_FILES)] } {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# wires decide the parasitics: extracted once routed, estimated before
proc load_parasitics { } {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $routed } {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    return "extracted from the routed wires"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
