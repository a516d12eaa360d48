create_clock -name clk -period 1176 [get_ports clk]

# functional mode holds the scan and test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ns_tile.shared.sdc]
