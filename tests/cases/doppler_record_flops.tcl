# the tie cells on dop_tdata[54:42] give way to copies of the dop_tdata[41]
# flop, each loading the head bit 42 places below its own
set text [read stdin]
set fifo {\u_ramp.u_dop_fifo.dop_tdata}

proc flop_pattern {bit} {
  global fifo
  set name [string map {\\ \\\\ . \\. [ \\[ ] \\]} "$fifo\[$bit\]"]
  return "\\n\\s*(\\w+)\\s+$name\\\$(\\S*)\\s*\\((\[^;\]*)\\);"
}

proc pin_net {pins pin} {
  if {![regexp "\\.$pin\\((\[^()\]+)\\)" $pins -> net]} {
    puts stderr "record flops: no pin $pin"
    exit 1
  }
  set net [string trim $net]
  if {[string index $net 0] eq "\\"} { append net " " }
  return $net
}

if {![regexp [flop_pattern 41] $text -> cell suffix pins]} {
  puts stderr "record flops: no flop $fifo\[41\]"
  exit 1
}
set clock [pin_net $pins CLK]
set reset [pin_net $pins RESET_B]
set scan_data [pin_net $pins Q]
set scan_enable [pin_net $pins SCE]

set flops {}
for {set bit 42} {$bit <= 54} {incr bit} {
  set tie "\\n\\s*sg13g2_tielo\\s+\\S+\\s*\\(\\.L_LO\\(dop_tdata\\\[$bit\\\]\\)\\);"
  if {![regsub $tie $text "" text]} {
    puts stderr "record flops: dop_tdata\[$bit\] is not tied low"
    exit 1
  }
  if {![regexp [flop_pattern [expr {$bit - 42}]] $text -> - - source_pins]} {
    puts stderr "record flops: no flop $fifo\[[expr {$bit - 42}]\]"
    exit 1
  }
  set data [pin_net $source_pins D]
  append flops "\n $cell $fifo\[$bit\]\$$suffix (.Q(dop_tdata\[$bit\]),\n    .CLK($clock),\n    .RESET_B($reset),"
  append flops "\n    .SCD($scan_data),\n    .D($data),\n    .SCE($scan_enable));"
}

if {![regexp -indices {\nendmodule} $text end]} {
  puts stderr "record flops: no endmodule"
  exit 1
}
puts -nonewline [string replace $text [lindex $end 0] [lindex $end 0] "$flops\n"]
