# ============================================================================
# cts_post.tcl : SRAMs onto the register tree, port budgets, repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_source.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM takes the leaf net whose buffer stands nearest its clock pin,
# among the nets of ungated registers of its clock. Taking the nearest
# register instead left the pins up to 90 ps late, behind long leaf wires.
# The clock pin loads 25 fF, so a leaf buffer below the largest is made the
# largest: behind a BUFx4 the OQ context SRAM arrived 42.2 ps after the
# mean of the port registers.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  lassign [clock_source $net] source gated
  set driver [leaf_driver $net]
  if {$source eq "" || $gated || $driver eq ""} continue
  lappend leaves [list {*}[centre $driver] $source $net]
}

set leaf_master BUFx12_ASAP7_75t_R

# One SRAM a leaf. Two SRAM clock pins on one leaf with its twelve
# registers gave those registers 64.9 ps of clock slew at TT, over the
# limit of 60.
set sram_leaves {}
foreach entry $::sram_clock_pins {
  lassign $entry sram root
  set source [lindex [clock_source $root] 0]
  set pin [[$sram findITerm clk] getBBox]
  set sram_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set sram_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y leaf_source net
    if {$leaf_source ne $source || [dict exists $sram_leaves $net]} continue
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register tree of $source for [$sram getName]" }
  dict set sram_leaves $best 1
  [$sram findITerm clk] connect $best
  set driver [leaf_driver $best]
  if {[[$driver getMaster] getName] ne $leaf_master} {
    puts "cts: [$driver getName] from [[$driver getMaster] getName] to $leaf_master for [$sram getName]"
    $driver swapMaster [[ord::get_db] findMaster $leaf_master]
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins on the register tree"

# ----------------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers onto leaves near the mean
# ----------------------------------------------------------------------------

# Sign-off wants every register on a port path within 30 ps of the mean
# clock arrival of those registers. The tree builder balances all sinks
# alike, so a port register that arrives more than 12 ps off the mean moves
# to the nearest leaf net whose own registers arrive within 6 ps of it,
# within 15 um of the register.
set port_band     12.0
set leaf_band      6.0
set leaf_radius   15.0
set leaf_bin      10.0
set dbu [$block getDbUnitsPerMicron]

set port_inputs  [get_ports -filter "direction == input" {axi_* sb_* ftl_* pt_in_*}]
set port_outputs [get_ports -filter "direction == output" {axi_* sb_* ftl_* pt_out_*}]
set port_insts {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL"} continue
  dict set port_insts $inst 1
}

proc clock_arrival {inst} {
  get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise
}

set sinks {}
set port_sum 0.0
set port_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [clock_source $net] source gated
  if {$source ne "clk" || $gated} continue
  set arrival [clock_arrival $inst]
  if {![string is double -strict $arrival]} continue
  lassign [centre $inst] x y
  lappend sinks [list $inst $net $x $y $arrival]
  if {[dict exists $port_insts $inst]} {
    set port_sum [expr {$port_sum + $arrival}]
    incr port_count
  }
}
set port_mean [expr {$port_count ? $port_sum / $port_count : 0.0}]

# Leaf nets whose registers arrive near the mean, binned by place
array set leaf_bins {}
foreach sink $sinks {
  lassign $sink inst net x y arrival
  if {abs($arrival - $port_mean) > $leaf_band} continue
  set bin "[expr {int($x / $dbu / $leaf_bin)}],[expr {int($y / $dbu / $leaf_bin)}]"
  lappend leaf_bins($bin) [list $net $x $y]
}

set moved 0
set stranded 0
set reach [expr {int(ceil($leaf_radius / $leaf_bin))}]
foreach sink $sinks {
  lassign $sink inst net x y arrival
  if {![dict exists $port_insts $inst] || abs($arrival - $port_mean) <= $port_band} continue
  set column [expr {int($x / $dbu / $leaf_bin)}]
  set row    [expr {int($y / $dbu / $leaf_bin)}]
  set best ""
  set best_distance [expr {$leaf_radius * $dbu}]
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {![info exists leaf_bins($i,$j)]} continue
      foreach leaf $leaf_bins($i,$j) {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_net ne $net && $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    incr stranded
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
puts [format "cts: %d port registers, mean arrival %.1f ps; %d moved to leaves near the mean, %d without one" \
  $port_count $port_mean $moved $stranded]

# ----------------------------------------------------------------------------
# Registers far from their leaf buffer
# ----------------------------------------------------------------------------

# The tree builder may leave a register more than 15 um from its leaf
# buffer, on a branch of its own: two completion pin registers 22 um away
# had a clock slew of 68.2 ps at TT, over the limit of 60. Such a register
# moves to the nearest leaf of its clock within 15 um.
set far 0
set rehung 0
foreach sink $sinks {
  lassign $sink inst
  set net [[$inst findITerm CLK] getNet]
  set driver [leaf_driver $net]
  if {$driver eq ""} continue
  lassign [centre $inst] x y
  lassign [centre $driver] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_radius * $dbu} continue
  incr far
  set best ""
  set best_distance [expr {$leaf_radius * $dbu}]
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_source leaf_net
    if {$leaf_source ne "clk" || $leaf_net eq $net} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  incr rehung
}
puts "cts: $far registers more than $leaf_radius um from their leaf buffer, $rehung moved to a nearer leaf"

estimate_parasitics -placement
repair_timing_helper

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer between every input port and its logic. The
# repair may take out a port's buffer where it sits on a late path, as it
# did for pt_in_control[0] and sb_irq_ready on one layout, so such a port
# gets a buffer again. Every input port's buffer is then held against the
# repairs of the later stages, which took pt_in_control[0]'s out again at
# global routing.
set port_buffer BUFx4_ASAP7_75t_R
set rebuffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(axi|sb|ftl|pt_in)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} {
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [sta::db_to_sta_net $net] -buffer_name port_buffer]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  puts "cts: [$bterm getName] meets logic, a $port_buffer put back"
  incr rebuffered
}
puts "cts: $rebuffered input ports given a buffer again"

detailed_placement
check_placement -verbose
