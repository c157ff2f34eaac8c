# ==============================================================================
# extract.tcl : parasitics of a routed database
# ==============================================================================

# The kit has one set of extraction rules, so one SPEF serves every corner.
# The database is not written again here: extraction drops the router's
# patches.
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
