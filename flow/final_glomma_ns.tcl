source flow/final.tcl

# The SDC was read before extraction, so the port budgets' reference register
# was chosen on a tree without wires. It is read again on the extracted
# parasitics, then the SPEF once more for the output loads that it sets, and
# the stage is reported again.
read_constraints
free_scan_controls
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/9_final.spef
}
set_propagated_clock [all_clocks]
report_stage final
