# Extraction in a session with several corners annotates only one of them,
# so the SPEF is written and then read back for each corner.
proc extract_all_corners {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
