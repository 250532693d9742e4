# ============================================================================
# flow.sdc : layout constraints, functional with scan enable free
# ============================================================================

source constraints/func.sdc

# The layout times shift paths at the functional period too, so that hold
# repair covers the scan chains. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# The scan enable only switches in shift mode, where its budget is 6 ns of
# the 10 ns period. Its tree to every scan flop is bounded to two functional
# periods here, from the pin and without the clock latency, rather than
# timed as a functional input. The input delay is taken off, since the bound
# counts from the pin.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 1666 -ignore_clock_latency -from [get_ports scan_en]

# The library sets no slew limit on ports. Repair gets the cells' 320 ps on
# the outputs, which otherwise leave long wires to the pins unbuffered.
set_max_transition 320 [all_outputs]
