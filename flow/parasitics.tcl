# ============================================================================
# parasitics.tcl : wire estimates for placement, tree and reports
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, far below the platform's estimate
set_wire_rc -clock -layer M5

# The power mesh on M8 and M9 needs a resistance for the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
