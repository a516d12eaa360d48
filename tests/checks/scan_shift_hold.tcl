# bad input for scan_shift.sh: the scan enable of one scan flop tied low, which the chain trace cannot see and only the shift shows
set file [open $::env(NETLIST)]
set text [read $file]
close $file

set pins [regexp -all -inline -indices {\.SI\(([^)]*)\)} $text]
if {[llength $pins] < 2} {
  error "$::env(NETLIST) has no scan flops"
}
set middle [lindex $pins [expr {([llength $pins] / 4) * 2}]]

# the flop's own statement runs from the semicolon before its SI pin to the one after it
set start [string last ";" $text [lindex $middle 0]]
set end [string first ";" $text [lindex $middle 1]]
set statement [string range $text $start $end]
if {![regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} statement]} {
  error "no SE pin beside the scan input at character [lindex $middle 0]"
}
set text [string replace $text $start $end $statement]
regexp {^;\s*(\S+)\s+(\S+)} $statement -> master instance
puts "tied SE of $master $instance low"

set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
