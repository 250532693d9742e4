# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree builder's nets
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off
# here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list $inst $net]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held back"
