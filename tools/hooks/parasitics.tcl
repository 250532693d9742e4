# ============================================================================
# parasitics.tcl : wire estimates that follow the extraction rules
# ============================================================================

source $::env(FLOW_SCRIPTS)/parasitics.tcl

# laypnr's estimates then foretell its extraction, so that repairs at
# placement and the tree see the wires that routing will give
set_extraction_rules_file -flow $::env(RCX_RULES)
