# each lockup latch of the chains goes, and the scan data pins that it fed
# take its input; a latch that feeds anything but scan data pins is refused
set cell [lindex $argv 0]
set text [read stdin]

proc pattern_of {name} {
  return [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$ ( \\( ) \\)} $name]
}

set latches {}
foreach {whole name pins} [regexp -all -inline "\\n\\s*$cell\\s+(\\S+)\\s*\\((\[^;\]*)\\);" $text] {
  if {![regexp {\.Q\(\s*([^()\s]+)\s*\)} $pins -> output]
      || ![regexp {\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)} $pins -> input]} {
    puts stderr "bypass_lockups: $name has no D or Q net"
    exit 1
  }
  lappend latches $whole $output $input
}

foreach {whole output input} $latches {
  set text [string map [list $whole ""] $text]
  set loads [regexp -all -inline "\\.(\\w+)\\(\\s*[pattern_of $output]\\s*\\)" $text]
  foreach {- pin} $loads {
    if {$pin ne "SCD"} {
      puts stderr "bypass_lockups: $output drives pin $pin"
      exit 1
    }
  }
  regsub -all "\\.SCD\\(\\s*[pattern_of $output]\\s*\\)" $text ".SCD([string map {\\ \\\\ & \\&} $input])" text
}
puts stderr "bypass_lockups: [expr {[llength $latches] / 3}] latches"
puts -nonewline $text
