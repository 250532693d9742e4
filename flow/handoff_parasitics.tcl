# ============================================================================
# handoff_parasitics.tcl : SPEF of the final layout
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
