# ============================================================================
# ir_drop.tcl : static drop with the supplies fed at the bumps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

# A grid under trial replaces the stage's own
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(IR_PDN)
  pdngen
}

set spef $::env(RESULTS_DIR)/$::env(IR_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The flow propagates activity through XOR trees to several toggles a
# cycle, which no workload reaches; a flat rate can be given instead.
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
}

# ----------------------------------------------------------------------------
# Bump points
# ----------------------------------------------------------------------------

# One VDD and one VSS bump in each 50 um cell, VSS 25 um east of VDD, the
# array centred on the die. Each is fed at one point on the nearest M9
# strap of its net, as the sign-off configuration gives them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set bump_pitch  50.0
set source_size 1.0

proc straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend found [expr {([$wire xMin] + [$wire xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
  lsort -real -unique $found
}

# First place and count of an array of the given pitch centred on a span
proc centred {low high pitch} {
  set count [expr {int(floor(($high - $low) / $pitch)) + 1}]
  list [expr {$low + (($high - $low) - ($count - 1) * $pitch) / 2.0}] $count
}

proc bump_file {net column voltage file} {
  global bump_pitch source_size die dbu
  set lines [straps $net]
  lassign [centred [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$bump_pitch / 2}]] x0 columns
  lassign [centred [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $bump_pitch] y0 rows
  set out [open $file w]
  set count 0
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$y0 + $j * $bump_pitch}]
    for {set i $column} {$i < $columns} {incr i 2} {
      set x [expr {$x0 + $i * $bump_pitch / 2}]
      set nearest [lindex $lines 0]
      foreach strap $lines {
        if {abs($strap - $x) < abs($nearest - $x)} { set nearest $strap }
      }
      puts $out [format "%.3f, %.3f, %.3f, %.3f" $nearest $y $source_size $voltage]
      incr count
    }
  }
  close $out
  puts [format "ir: %d bump points for %s on %d M9 straps" $count $net [llength $lines]]
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

set supply [dict get $::env(PWR_NETS_VOLTAGES) VDD]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

foreach {net column voltage} [list VDD 0 $supply VSS 1 0.0] {
  bump_file $net $column $voltage $out_dir/$net.vsrc
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -vsrc $out_dir/$net.vsrc \
    -voltage_file $out_dir/$net.voltage.csv
}
