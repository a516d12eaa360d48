source flow/setup.tcl
read_corners {SS FF}
read_db $build/8_route.odb
set ::clock_tree_built 1
read_constraints
free_scan_controls

# filler and decap in every open site
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/9_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
set_propagated_clock [all_clocks]
source flow/report_timing.tcl
report_stage final
report_power > $build/reports/final_power.txt

save_image -width 1200 $build/final.png
