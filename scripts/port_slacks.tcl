# worst slack of each port against each clock, as "port clock kind slack",
# where kind is bound for a path under set_max_delay and check for the rest
proc port_slacks {side file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file w]
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
      continue
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
      }
      array unset worst
      foreach end $ends {
        set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
        set slack [get_property $end slack]
        if {![info exists worst($kind)] || $slack < $worst($kind)} {
          set worst($kind) $slack
        }
      }
      foreach kind [lsort [array names worst]] {
        puts $out [format "%s %s %s %.4f" $port $clock $kind $worst($kind)]
      }
    }
  }
  close $out
}
