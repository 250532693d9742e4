# ============================================================================
# flow.sdc : layout constraints, functional with scan enable free
# ============================================================================

source constraints/func.sdc

# The layout times shift paths at the functional period too, so that hold
# repair covers the scan chains. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# The scan enable only switches in shift mode, where its budget is 6 ns of
# the 10 ns period. Its tree to every scan flop is bounded to two functional
# periods here rather than timed as a functional input.
set_max_delay 1666 -from [get_ports scan_en]
