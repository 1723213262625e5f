set top [lindex $argv 0]
set ports [lrange $argv 1 end]
set text [read stdin]

# module header
set header_pattern "module\\s+$top\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $text whole list]} {
  puts stderr "drop_ports: module $top not found"
  exit 1
}
set names [lmap name [split [string range $text {*}$list] ,] { string trim $name }]
set kept {}
foreach name $names {
  if {$name ni $ports} { lappend kept $name }
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
  puts stderr "drop_ports: $top lacks one of $ports"
  exit 1
}
set text [string replace $text {*}$whole "module $top ([join $kept {, }]);"]

# declarations become wires
foreach port $ports {
  set declaration {^(\s*)output(\s+\[[^\]]*\])?\s+}
  append declaration $port {\s*;}
  if {![regsub -line $declaration $text "\\1wire\\2 $port;" text]} {
    puts stderr "drop_ports: no output declaration of $port"
    exit 1
  }
}
puts -nonewline $text
