# ============================================================================
# handoff_constraints.tcl : one mode's constraints, resolved on the layout
# ============================================================================

foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# The mode's SDC measures its port budgets from the built tree through a
# helper of the sign-off command. Written out again here, the file names
# the reference pins that the helper found and needs no helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)
puts "constraints: [file tail $::env(HANDOFF_MODE_SDC)] written as [file tail $::env(HANDOFF_OUT_SDC)]"
