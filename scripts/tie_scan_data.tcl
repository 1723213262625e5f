# every scan data pin is tied low, for a proof in functional mode, where the
# held scan enable leaves those pins unread and the chains are checked apart.
# A scan data net is a plain name, a plain name with a bit, or an escaped
# name with a bit after its closing space (\u_regs.irq_status [6], as the
# routed netlist writes the nets of registers that an ECO adds). A scan data
# pin left on a net afterwards stops the script.
set text [read stdin]
set count [regsub -all {\.SCD\(\s*(\\\S+\s+(\[\d+\]\s*)?|[^()\s\\]+\s*)\)} $text {.SCD(1'b0)} text]
set left [regexp -all -inline {\.SCD\((?!1'b0\))[^\n]*} $text]
if { [llength $left] > 0 } {
  puts stderr "tie_scan_data: [llength $left] scan data pins not tied, the first: [lindex $left 0]"
  exit 1
}
puts -nonewline $text
puts stderr "tie_scan_data: $count scan data pins tied low"
