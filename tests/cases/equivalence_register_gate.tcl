# the gate in front of the named flop, past any buffers, turns from NAND into
# NOR or from AND into OR, and back, at the same size
set register [lindex $argv 0]
set text [read stdin]

set name [string map {. \\. [ \\[ ] \\]} $register]
if {![regexp "\\\\$name\\\$\\S*\\s*\\((\[^;\]*)\\);" $text -> pins]
    || ![regexp {\.D\(([^)\s]+)\s*\)} $pins -> net]} {
  puts stderr "register gate: no $register flop"
  exit 1
}

set swaps {nand2 nor2 nor2 nand2 and2 or2 or2 and2}
for {set depth 0} {$depth < 8} {incr depth} {
  set driver {\n\s*sg13g2_(\w+?)_(\d+)\s+[^;(]*\(([^;]*)\.(?:Y|X)\(}
  append driver [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $net] {\s*\)([^;]*);}
  if {![regexp -indices $driver $text -> kind size before after]} {
    puts stderr "register gate: no cell drives $net"
    exit 1
  }
  set function [string range $text {*}$kind]
  if {[dict exists $swaps $function]} {
    set cell [list [expr {[lindex $kind 0] - 7}] [lindex $size 1]]
    set size [string range $text {*}$size]
    puts stderr "register gate: sg13g2_${function}_$size driving $net turns into [dict get $swaps $function]"
    puts -nonewline [string replace $text {*}$cell "sg13g2_[dict get $swaps $function]_$size"]
    exit 0
  }
  if {$function ne "buf"} {
    puts stderr "register gate: $net is driven by sg13g2_$function, not a gate that swaps"
    exit 1
  }
  set buffer_pins "[string range $text {*}$before] [string range $text {*}$after]"
  if {![regexp {\.A\(([^)\s]+)\s*\)} $buffer_pins -> net]} {
    puts stderr "register gate: buffer without input"
    exit 1
  }
}
puts stderr "register gate: no gate within eight buffers of $register"
exit 1
