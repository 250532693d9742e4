# ============================================================================
# synth.tcl : gatesyn synthesis of pqi_engine
# ============================================================================

# Words: netlist, file list, constraints, dont-use patterns, then the
# Liberty files with the macros' last
lassign $argv netlist file_list constraints dont_use
set libraries [lrange $argv 4 end]

set_thread_count 8

foreach library $libraries {
  read_liberty $library
}
set_dont_use [lsearch -all -inline -not $dont_use ICG*]

# Enables of twelve register bits or more become clock gates in place of
# hold multiplexers. The gates' test enables are tied here and joined to
# scan_en with the scan flops in the layout flow. Registers on port paths
# keep their multiplexers: behind a gate they can't be moved to the leaves
# that meet the port budget's mean arrival, and one such gate's registers
# arrived 32 ps late.
set port_registers {
  u_axi_master.ar_address u_axi_master.ar_len u_axi_master.aw_address u_axi_master.aw_len
  u_axi_master.r_data u_axi_master.r_error u_axi_master.w_data u_axi_master.w_last u_axi_master.w_strb
  u_desc_mux.ftl_desc_data u_resp_poster.pin_data u_resp_poster.seg_address
}
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 12 -except $port_registers

# Registers stay one for one with the RTL until it is frozen, so that the
# sign-off check against the RTL can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
read_rtl -top pqi_engine {*}$sources
link_design pqi_engine

read_sdc -read_dir /opt/signoff $constraints

# The per-queue selects of the poster and the fetch cross 50 to 100 um once
# placed, which the estimate does not foresee: at the full period their sums
# came out as ripple chains of full adders. An aim of 85% of the period
# builds them for speed.
set_layout_estimate -figures {aim 0.85}
synthesize
report_estimate
report_results
report_cell_usage
write_netlist $netlist
