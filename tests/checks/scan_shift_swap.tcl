# bad input for scan_shift.sh: the scan inputs of two scan flops swapped (two chain heads where the netlist has them), which breaks two chains or cuts one into a loop
set file [open $::env(NETLIST)]
set text [read $file]
close $file

# every scan flop has one SI pin, so each match is one flop
set pins [regexp -all -inline -indices {\.SI\(([^)]*)\)} $text]
set nets {}
foreach {pin net} $pins {
  lappend nets $net
}
if {[llength $nets] < 2} {
  error "$::env(NETLIST) has [llength $nets] scan inputs"
}

# prefer two chain heads, else the first flop and the middle one
set heads {}
foreach net $nets {
  if {[regexp {^scan_in\[[0-9]+\]$} [string trim [string range $text {*}$net]]]} {
    lappend heads $net
  }
}
if {[llength $heads] >= 2} {
  lassign $heads first second
} else {
  set first [lindex $nets 0]
  set second [lindex $nets [expr {[llength $nets] / 2}]]
}
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
set text [string replace $text {*}$second $first_net]
set text [string replace $text {*}$first $second_net]
puts "swapped scan inputs [string trim $first_net] and [string trim $second_net]"

set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
