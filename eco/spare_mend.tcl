# Second stage of the spare-cell ECO: the tie nets routed by eco/spare.tcl
# that end on another net's wire get their way by moving that wire
# (mend_crossings in eco/hold.tcl). No cell moves here.
read_db $::env(ECO_OUT)/spare_round1.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set tie_nets {}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    lappend tie_nets [$net getName]
  }
}
set shorts [held_shorts $tie_nets]
puts "spare: [llength $tie_nets] tie nets leave [llength $shorts] shapes on other nets"

# every other wire of the block held, as in the first round
set moved [mend_crossings spare $tie_nets $shorts -1 Metal5 $::env(ECO_OUT)/spare_route_drc 3]
set record [open $::env(ECO_OUT)/spare_moved_nets.txt w]
puts $record "# nets routed again to make way for the tie nets (eco/spare_mend.tcl)"
foreach name $moved {
  puts $record $name
}
close $record
puts "spare: [llength $moved] nets routed again: $moved"

check_antennas -report_file $::env(ECO_OUT)/spare_antennas.log
global_connect
check_placement
write_db $::env(ECO_OUT)/5_route.odb
