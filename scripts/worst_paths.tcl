source [file join [file dirname [info script]] read_layout.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set count $::env(PATH_COUNT)
set check [dict get {max setup min hold} $side]

# sign-off's parasitics of this corner, read again once the constraints have
# asked for arrivals, since the timer keeps the reduced nets of the first read
set spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef
if { ![file exists $spef] } {
  puts "FAIL inputs: no parasitics $spef"
  exit 1
}
read_spef $spef

# constraints and analysis as sign-off sets them
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# full reports of the worst paths
set prefix $::env(REPORT_DIR)/$mode.$check
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $prefix.rpt

# Each stage is a cell with the wire into it, the first one the launching
# register or macro from its clock pin. The largest stage and the largest
# single wire are given for every path.
proc path_row { path_end side } {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  set start_time [get_property $first arrival]
  set stage {0 -}
  if { ![get_property $start_pin is_port] } {
    set instance [get_property $start_pin instance]
    foreach pin [get_pins -of_objects $instance] {
      if { [get_property $pin is_register_clock] } {
        set clock_time [get_property $pin arrival_${side}_rise]
        set cell [get_property [get_property $instance liberty_cell] name]
        set stage [list [expr { $start_time - $clock_time }] "[get_full_name $instance] ($cell)"]
        set start_time $clock_time
        break
      }
    }
  }
  set wire {0 -}
  set previous $first
  set stage_start [get_property $first arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] eq "input" } {
      set delay [expr { $arrival - [get_property $previous arrival] }]
      if { $delay > [lindex $wire 0] } {
        set wire [list $delay [get_full_name [get_nets -of_objects $pin]]]
      }
    } elseif { ![get_property $pin is_port] } {
      set delay [expr { $arrival - $stage_start }]
      set stage_start $arrival
      set instance [get_property $pin instance]
      if { $delay > [lindex $stage 0] } {
        set cell [get_property [get_property $instance liberty_cell] name]
        set stage [list $delay "[get_full_name $instance] ($cell)"]
      }
    }
    set previous $point
  }
  list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [format %.3f [get_property $path_end slack]] [format %.3f [expr { [get_property [lindex $points end] arrival] - $start_time }]] \
    [format %.3f [lindex $stage 0]] [lindex $stage 1] [format %.3f [lindex $wire 0]] [lindex $wire 1]
}

set path_ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if { [llength $path_ends] == 0 } {
  puts "FAIL $mode $check: no timed path"
  exit 1
}
set table [open $prefix.tsv w]
puts $table [join {mode check corner start end slack launch_to_end stage_delay stage wire_delay wire} \t]
set rank 0
foreach path_end [lrange $path_ends 0 [expr { $count - 1 }]] {
  set row [path_row $path_end $side]
  puts $table [join [list $mode $check $corner {*}$row] \t]
  incr rank
  puts [format "%d %s %s: slack %.3f ns, launch to end %.3f ns, stage %.3f ns at %s, wire %.3f ns on %s" \
    $rank $mode $check [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5] [lindex $row 6] [lindex $row 7]]
  puts "  from [lindex $row 0] to [lindex $row 1]"
}
close $table
set worst [get_property [lindex $path_ends 0] slack]

# worst path into the watched endpoints, which need not be among the worst
if { [info exists ::env(WATCH_PINS)] && $::env(WATCH_PINS) ne "" } {
  set watched [get_pins -quiet -hierarchical $::env(WATCH_PINS)]
  if { [llength $watched] == 0 } {
    puts "FAIL inputs: no pin matches $::env(WATCH_PINS)"
    exit 1
  }
  set row [path_row [lindex [find_timing_paths -path_delay $side -to $watched] 0] $side]
  puts [format "watched %s %s: slack %.3f ns, launch to end %.3f ns, stage %.3f ns at %s" \
    $mode $check {*}[lrange $row 2 5]]
  puts "  from [lindex $row 0] to [lindex $row 1]"
}

# the worst slack against sign-off's figure for this mode and corner
set report [open $::env(SIGNOFF_DIR)/report.json]
set figure ${check}_slack_${mode}_${corner}_ns
if { ![regexp "\"$figure\": (\[-0-9.e\]+)" [read $report] -> signed_off] } {
  puts "FAIL inputs: sign-off report has no $figure"
  exit 1
}
close $report
set difference [expr { abs($worst - $signed_off) }]
set status [expr { $difference <= $::env(AGREE_NS) ? "PASS" : "FAIL" }]
puts [format "%s %s %s at %s: worst %.4f ns, sign-off %.4f ns, apart %.4f ns (at most %s)" \
  $status $mode $check $corner $worst $signed_off $difference $::env(AGREE_NS)]
exit [expr { $status ne "PASS" }]
