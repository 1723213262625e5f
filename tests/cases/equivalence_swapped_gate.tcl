# the gate in front of the rx_tready flop turns from NAND into NOR
set text [read stdin]

if {![regexp {\\u_sense\.rx_tready\$\S*\s*\(([^;]*)\);} $text -> pins]
    || ![regexp {\.D\(([^)\s]+)\s*\)} $pins -> data]} {
  puts stderr "swapped gate: no rx_tready flop"
  exit 1
}

set gate {\n\s*(sg13g2_nand2_1)\s+[^;]*\.Y\(}
append gate [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $data] {\s*\)}
if {![regexp -indices $gate $text -> cell]} {
  puts stderr "swapped gate: $data is not driven by a NAND"
  exit 1
}
puts -nonewline [string replace $text {*}$cell sg13g2_nor2_1]
