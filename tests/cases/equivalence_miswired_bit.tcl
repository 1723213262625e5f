# the data pin of one flop is moved to the data net of another
lassign $argv register other
set text [read stdin]

proc data_pin {text register} {
  set name [string map {. \\. [ \\[ ] \\]} $register]
  if {![regexp -indices "\\\\$name\\\$\\S*\\s*\\((\[^;\]*)\\);" $text -> pins]
      || ![regexp -indices {\.D\(([^)]+)\)} [string range $text {*}$pins] -> data]} {
    puts stderr "miswired bit: no $register flop"
    exit 1
  }
  set first [lindex $pins 0]
  return [list [expr {$first + [lindex $data 0]}] [expr {$first + [lindex $data 1]}]]
}

set target [data_pin $text $register]
set source [data_pin $text $other]
set net [string range $text {*}$source]
if {$net eq [string range $text {*}$target]} {
  puts stderr "miswired bit: $register and $other share their data net"
  exit 1
}
puts -nonewline [string replace $text {*}$target $net]
