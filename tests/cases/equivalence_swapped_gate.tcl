# the gate in front of the rx_tready flop turns from NAND into NOR; hold
# and repair buffers between the gate and the flop are passed through
set text [read stdin]

if {![regexp {\\u_sense\.rx_tready\$\S*\s*\(([^;]*)\);} $text -> pins]
    || ![regexp {\.D\(([^)\s]+)\s*\)} $pins -> net]} {
  puts stderr "swapped gate: no rx_tready flop"
  exit 1
}

proc quoted { net } {
  return [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $net]
}

set seen {}
while 1 {
  if {$net in $seen} {
    puts stderr "swapped gate: a buffer loop at $net"
    exit 1
  }
  lappend seen $net
  set buffer "\\n\\s*sg13g2_buf_\\d+\\s+\\S+\\s*\\(\\s*\\.A\\((\[^)\\s\]+)\\s*\\)\\s*,\\s*\\.X\\([quoted $net]\\s*\\)"
  if {![regexp $buffer $text -> source]} {
    break
  }
  set net $source
}

set gate {\n\s*(sg13g2_nand2_1)\s+[^;]*\.Y\(}
append gate [quoted $net] {\s*\)}
if {![regexp -indices $gate $text -> cell]} {
  puts stderr "swapped gate: $net is not driven by a NAND"
  exit 1
}
puts -nonewline [string replace $text {*}$cell sg13g2_nor2_1]
