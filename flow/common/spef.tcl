# ==============================================================================
# spef.tcl                 Parasitics of a level's final database
# ==============================================================================

read_db $::env(RESULTS_DIR)/9_final.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
