# ============================================================================
# extract.tcl : parasitic extraction of a routed database, in a session of its own
# ============================================================================
# Run by views.tcl as a child process. Extraction drops the detailed router's
# patches from the database in memory, so the stage that asks for it keeps
# its own copy untouched and reads the SPEF back. The rules are the kit's
# OpenRCX patterns for the IHP flow, the ones sign-off extracts with; the
# cut resistances come from the technology LEF.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
