# every scan data pin is tied low, for a proof in functional mode, where the
# held scan enable leaves those pins unread and the chains are checked apart
set text [read stdin]
set count [regsub -all {\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)} $text {.SCD(1'b0)} text]
puts -nonewline $text
puts stderr "tie_scan_data: $count scan data pins tied low"
