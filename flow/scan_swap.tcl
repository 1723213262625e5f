set block [ord::get_db_block]
set db [ord::get_db]

# the twin has two more pins, so the flop is rebuilt under its own name
proc rebuild_as { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# every flop becomes its scan twin; shift pins stay open until stitching
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin [regsub {^sg13g2_df} $name {sg13g2_sdf}]
  if { $twin eq $name } {
    continue
  }
  set master [$db findMaster $twin]
  if { $master eq "NULL" } {
    utl::error FLW 721 "[$inst getName] ($name) has no scan twin $twin"
  }
  rebuild_as $inst $master
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# the rebuilt flops lost their timing exceptions, so the constraints are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
