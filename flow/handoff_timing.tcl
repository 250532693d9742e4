# ============================================================================
# handoff_timing.tcl : Liberty timing view of the block at one corner
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack at this corner
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name pqi_engine_$corner -cell_name pqi_engine $::env(HANDOFF_LIBERTY)
