# ============================================================================
# func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 833  [get_ports clk]
create_clock -name pcie_clk -period 1000 [get_ports pcie_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off. This also holds the test enable of every
# clock gate low, so the gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry twice
# the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

set clk_edge  [at_mean_arrival clk]
set pcie_edge [at_mean_arrival pcie_clk]

# ----------------------------------------------------------------------------
# clk: AXI4 master, north edge
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$clk_edge -max 330 $axi_inputs
set_input_delay  {*}$clk_edge -min 0   $axi_inputs
set_output_delay {*}$clk_edge -max 330 $axi_outputs
set_output_delay {*}$clk_edge -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# clk: FTL descriptor and completion links, south edge
# ----------------------------------------------------------------------------

set ftl_inputs  [get_ports -filter "direction == input"  ftl_*]
set ftl_outputs [get_ports -filter "direction == output" ftl_*]

set_input_delay  {*}$clk_edge -max 450 $ftl_inputs
set_input_delay  {*}$clk_edge -min 0   $ftl_inputs
set_output_delay {*}$clk_edge -max 450 $ftl_outputs
set_output_delay {*}$clk_edge -min 0   $ftl_outputs

# ----------------------------------------------------------------------------
# clk: buffer manager pass-through, west to east
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_edge -max 375 [get_ports pt_in_*]
set_input_delay  {*}$clk_edge -min 0   [get_ports pt_in_*]
set_output_delay {*}$clk_edge -max 375 [get_ports pt_out_*]
set_output_delay {*}$clk_edge -min 0   [get_ports pt_out_*]

# ----------------------------------------------------------------------------
# clk and pcie_clk: scan
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on pcie_clk
set scan_clk_inputs  {scan_en}
set scan_clk_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_clk_inputs  "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set scan_clk_inputs  [get_ports $scan_clk_inputs]
set scan_clk_outputs [get_ports $scan_clk_outputs]

set_input_delay  {*}$clk_edge  -max 330 $scan_clk_inputs
set_input_delay  {*}$clk_edge  -min 0   $scan_clk_inputs
set_output_delay {*}$clk_edge  -max 330 $scan_clk_outputs
set_output_delay {*}$clk_edge  -min 0   $scan_clk_outputs
set_input_delay  {*}$pcie_edge -max 330 [get_ports {scan_in[15]}]
set_input_delay  {*}$pcie_edge -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$pcie_edge -max 330 [get_ports {scan_out[15]}]
set_output_delay {*}$pcie_edge -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# pcie_clk: doorbell and interrupt sideband, north edge
# ----------------------------------------------------------------------------

set sb_inputs  [get_ports -filter "direction == input"  sb_*]
set sb_outputs [get_ports -filter "direction == output" sb_*]

set_input_delay  {*}$pcie_edge -max 400 $sb_inputs
set_input_delay  {*}$pcie_edge -min 0   $sb_inputs
set_output_delay {*}$pcie_edge -max 400 $sb_outputs
set_output_delay {*}$pcie_edge -min 0   $sb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and pcie_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Only the sideband FIFOs cross: their Gray
# pointers enter two-flop synchronisers, and an entry is read only after the
# synchronised pointer shows it written. Each path is bounded to 800 ps from
# clock pin to data pin, less than either period, so that a pointer and its
# entries arrive within one cycle of the reading clock.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pcie_clk]

# Hold between unrelated clocks has no meaning, the bound above stays
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pcie_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and pcie_rst_n are asynchronous and reach only the first stages of the
# reset synchronisers of both domains. They carry no input delay, and the
# wire from the pin is bounded to 500 ps instead.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n pcie_rst_n}]

# Hold at the synchroniser has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n pcie_rst_n}]
