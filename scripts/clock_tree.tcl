# ============================================================================
# clock_tree.tcl : clock skew, insertion delay and port register spread
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner        [setting CLOCK_CORNER slow]
set spread_max    [setting CLOCK_SPREAD_MAX 30]
set project       [file normalize [file join [file dirname [info script]] ..]]
set platform      $::env(FLOW_HOME)/platforms/asap7
set sram_macros   {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram_32x46}

# ----------------------------------------------------------------------------
# Layout and one corner
# ----------------------------------------------------------------------------

# One corner a run: with both loaded, a clock's latency mixes them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}

set library [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${library}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${library}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${library}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${library}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${library}_nldm_220123.lib
}
foreach macro $sram_macros {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(CLOCK_DEF)
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# Wires estimated from placement, clock wires as the flow sets them
set ::env(PLATFORM_DIR) $platform
source $project/flow/parasitics.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at a register's clock pin, in ps
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} { return {0 0 0 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $count}]
}

# Functional ports only: scan ports are timed in shift mode
set inputs  [get_ports -filter "direction == input" {axi_* sb_* ftl_* pt_in_*}]
set outputs [get_ports -filter "direction == output" {axi_* sb_* ftl_* pt_out_*}]

# Registers that a port path starts or ends at
set port_registers {}
proc mark_cells {pins} {
  global port_registers
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    dict set port_registers [get_full_name $cell] 1
  }
}
mark_cells [get_fanout -from $inputs -endpoints_only -flat]
mark_cells [get_fanin -to $outputs -startpoints_only -flat]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts "layout: $::env(CLOCK_DEF), corner $corner, wires $wires"
puts [format "%-10s %8s %12s %12s %12s %10s %8s %14s" \
  clock sinks "min ps" "mean ps" "max ps" "skew ps" ports "port spread ps"]
puts [string repeat - 96]

set failures 0
foreach clock {clk pcie_clk} {
  set all {}
  set ports {}
  set worst_port ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [arrival $pin]
    if {$value eq "" || ![string is double $value]} continue
    lappend all $value
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $cell]} {
      lappend ports [list $cell $value]
    }
  }
  lassign [statistics $all] count low high mean

  # Each port register against the mean of its clock's port registers
  set port_values [lmap entry $ports { lindex $entry 1 }]
  lassign [statistics $port_values] port_count port_low port_high port_mean
  set spread 0.0
  foreach entry $ports {
    lassign $entry cell value
    if {abs($value - $port_mean) > $spread} {
      set spread [expr {abs($value - $port_mean)}]
      set worst_port $cell
    }
  }
  set ok [expr {$count > 0 && $port_count > 0 && $spread <= $spread_max}]
  if {!$ok} { incr failures }
  puts [format "%-10s %8d %12.1f %12.1f %12.1f %10.1f %8d %10.1f %s" \
    $clock $count $low $mean $high [expr {$high - $low}] $port_count $spread [expr {$ok ? "pass" : "FAIL"}]]
  if {$worst_port ne ""} {
    puts [format "  farthest port register from the mean (%.1f ps): %s" $port_mean $worst_port]
  }
}

if {$failures} {
  puts "clock_tree: port registers of $failures clocks spread beyond $spread_max ps at the $corner corner"
  exit 1
}
puts "clock_tree: port registers within $spread_max ps of the mean at the $corner corner"
exit 0
