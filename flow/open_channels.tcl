# The legalizer takes a density-capped blockage for a full one and would push
# the channel logic hundreds of microns away. The blockages have shaped the
# global placement by now, so they are removed.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if { $density > 0.0 && $density < 100.0 } {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] port_buffer_sites.tcl]

if { $::env(CSC_CAPTURE_AT_PINS) } {
  source [file join [file dirname [info script]] capture_registers.tcl]
}
