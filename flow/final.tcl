source flow/setup.tcl
source flow/extract.tcl
read_corners {SS FF}
# the routed database, or the ECO's, as make names it
read_db $build/$::env(FINAL_INPUT)
set ::clock_tree_built 1
read_constraints
free_scan_controls

# filler and decap in every open site
# Each Vt has its own implant, so a gap beside a cell is filled in its flavour.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/9_final.v

extract_all_corners $build/9_final.spef
set_propagated_clock [all_clocks]

# The SDC is read again on the extracted wires, where its reference register
# is chosen, and the SPEF after it, since a load set after the SPEF is timed
# wrongly until the SPEF is read again.
read_constraints
free_scan_controls
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/9_final.spef
}
set_propagated_clock [all_clocks]
source flow/report_timing.tcl
report_stage final

save_image -width 1200 $build/final.png
