#!/usr/bin/env tclsh
# writes constraints/south_pins.txt, which must not change after RTL freeze

set width 256
set order {}

for {set bit 0} {$bit < $width} {incr bit} {
    lappend order "inj_data\[$bit\]"
}
lappend order inj_kind inj_valid inj_ready

lappend order volt_valid volt_ready
for {set bit 0} {$bit < $width} {incr bit} {
    lappend order "volt_data\[$bit\]"
}

set out [open [file join [file dirname [info script]] .. constraints south_pins.txt] w]
puts $out "# engine pin order on the south edge, west to east (written by scripts/south_pins.tcl)"
puts $out [join $order \n]
close $out
