set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set faults {}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
  read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(GATE_DEF)

# constraints that match nothing and unconstrained endpoints
# both only warn, so the make recipe fails on any warning in the log
read_sdc $::env(GATE_SDC)
check_setup -verbose -unconstrained_endpoints

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {![$inst isPlaced]} {
    lappend faults "macro: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] lies outside the core"
  }
  set grid [[$block getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 8} {
  lappend faults "macro: [llength $macros] macros placed, 8 expected"
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
puts "flow gate: [llength $faults] faults, [llength $macros] macros"
if {[llength $faults]} {
  exit 1
}
exit 0
