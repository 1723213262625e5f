# each output name[high:low] loses those bits, and the bits around them
# leave as new outputs named name_first_last
set top [lindex $argv 0]
set text [read stdin]

set header_pattern "module\\s+$top\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $text whole list]} {
  puts stderr "drop_port_bits: module $top not found"
  exit 1
}
set header [lmap name [split [string range $text {*}$list] ,] { string trim $name }]

foreach range [lrange $argv 1 end] {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $range -> name high low] || $name ni $header} {
    puts stderr "drop_port_bits: $range is not a range of a port of $top"
    exit 1
  }

  # the declaration becomes a wire, with the kept bits as new outputs
  set declaration "^(\[ \\t\]*)output\\s+\\\[(\\d+):(\\d+)\\\]\\s+$name\\s*;"
  if {![regexp -line $declaration $text line indent msb lsb]} {
    puts stderr "drop_port_bits: no output bus $name"
    exit 1
  }
  if {$high > $msb || $low < $lsb || $high < $low} {
    puts stderr "drop_port_bits: $range is not inside $name\[$msb:$lsb\]"
    exit 1
  }
  set replacement "${indent}wire \[$msb:$lsb\] $name;"
  set pieces {}
  if {$msb > $high} { lappend pieces [list $msb [expr {$high + 1}]] }
  if {$low > $lsb} { lappend pieces [list [expr {$low - 1}] $lsb] }
  set ports {}
  foreach piece $pieces {
    lassign $piece first last
    set port ${name}_${first}_$last
    append replacement "\n${indent}output \[[expr {$first - $last}]:0\] $port;"
    append replacement "\n${indent}assign $port = $name\[$first:$last\];"
    lappend ports $port
  }
  set text [string map [list $line $replacement] $text]

  set position [lsearch -exact $header $name]
  set header [lreplace $header $position $position {*}$ports]
}

regexp -indices $header_pattern $text whole
puts -nonewline [string replace $text {*}$whole "module $top ([join $header {, }]);"]
