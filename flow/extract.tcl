# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database, written as SPEF
# ---------------------------------------------------------------------------

read_db $::env(EXTRACT_DB)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }

# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
