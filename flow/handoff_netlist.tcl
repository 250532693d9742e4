# ============================================================================
# handoff_netlist.tcl : netlist of the final layout without physical cells
# ============================================================================

read_db $::env(HANDOFF_DB)

# Taps, fillers and decaps have no timing or logic view, so they stay in
# the DEF and GDS only, as in the flow's own final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || $signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "netlist: [llength $physical] physical cell types left out"
