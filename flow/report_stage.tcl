# ============================================================================
# report_stage.tcl : slack, area and flavour shares of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The stage may come as a name or as a path into the results folder
set stage [file tail $::env(REPORT_STAGE)]
load_design $stage.odb $stage.sdc

# Extracted parasitics where the stage has them
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack over both corners: setup binds at slow, hold at fast
# ----------------------------------------------------------------------------

puts "report: setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "report: hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout} -digits 1

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "report: %d placed cells, %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
report_design_area
