# ============================================================================
# handoff_abstract.tcl : LEF abstract of the final layout
# ============================================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tool blocks every layer in use over the whole die, M8 and M9 and the
# implant layers as well. Its blockages are replaced below, so that the top
# sees the M9 pins and M8 straps of the grid and may route between them.
set abstract $::env(HANDOFF_LEF).tool
write_abstract_lef -bloat_occupied_layers $abstract

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

set die_rect [format "%.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstruction "    LAYER $layer ;\n      RECT  $die_rect ;\n"
}

append obstruction "    LAYER M8 ;\n"
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      append obstruction [format "      RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr straps
    }
  }
}
append obstruction "  END\n"

set file [open $abstract]
set text [read $file]
close $file

if {![regsub {\n  OBS\n.*?\n  END\n(END pqi_engine)} $text "\n${obstruction}\\1" text]} {
  error "no blockage section in $abstract"
}

set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file $text
close $file
file delete $abstract

puts "abstract: [llength [$block getBTerms]] pins, M1 to M7 blocked, $straps straps on M8"
