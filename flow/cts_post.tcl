# ============================================================================
# cts_post.tcl : SRAMs onto the register tree, port budgets, repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_source.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM takes the leaf net of the nearest ungated register of its clock
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [clock_source $net] source gated
  if {$source eq "" || $gated} continue
  lappend leaves [list {*}[centre $inst] $source $net]
}

foreach entry $::sram_clock_pins {
  lassign $entry sram root
  set source [lindex [clock_source $root] 0]
  lassign [centre $sram] sram_x sram_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y leaf_source net
    if {$leaf_source ne $source} continue
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register tree of $source for [$sram getName]" }
  [$sram findITerm clk] connect $best
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins on the register tree"

# ----------------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
