# ============================================================================
# pins.tcl : pin sides by interface
# ============================================================================

# Stretch of an edge between two shares of its length, in microns
proc span {edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set length [expr {($edge in {top bottom} ? [$die dx] : [$die dy]) / double([$block getDbUnitsPerMicron])}]
  format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# ----------------------------------------------------------------------------
# Clocks and resets
# ----------------------------------------------------------------------------

# Each clock enters at the middle of its own logic: clk at the south centre,
# pcie_clk on the north edge above the sideband.
set_io_pin_constraint -pin_names [get_ports clk]      -region [span bottom 0.495 0.505]
set_io_pin_constraint -pin_names [get_ports pcie_clk] -region [span top 0.835 0.845]

set_io_pin_constraint -pin_names [get_ports rst_n]      -region [span bottom 0.46 0.54]
set_io_pin_constraint -pin_names [get_ports pcie_rst_n] -region [span top 0.80 0.88]

# ----------------------------------------------------------------------------
# North: AXI4 master and sideband
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports axi_*] -region [span top 0.12 0.78]
set_io_pin_constraint -pin_names [get_ports sb_*]  -region [span top 0.80 0.88]

# ----------------------------------------------------------------------------
# South: FTL descriptor and completion links, scan
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports ftl_desc_*] -region [span bottom 0.10 0.45]
set_io_pin_constraint -pin_names [get_ports ftl_cpl_*]  -region [span bottom 0.55 0.90]

# Chains start in the south-west corner and end in the south-east one
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in*}] -region [span bottom 0.0 0.08]
set_io_pin_constraint -pin_names [get_ports scan_out*]          -region [span bottom 0.92 1.0]

# ----------------------------------------------------------------------------
# West and east: pass-through bus, middle third of each edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports pt_in_*]  -region [span left  0.3333 0.6667]
set_io_pin_constraint -pin_names [get_ports pt_out_*] -region [span right 0.3333 0.6667]
