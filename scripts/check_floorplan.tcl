# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# A DEF has no core box: the rows span it
set rows [lmap row [$block getRows] { $row getBBox }]
set core [odb::Rect]
$core init [tcl::mathfunc::min {*}[lmap box $rows { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]] \
           [tcl::mathfunc::max {*}[lmap box $rows { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

set ratio [expr {[$core dx] / double([$core dy])}]
result [expr {abs($ratio - 2.0) < 0.05}] "core [um [$core dx]] x [um [$core dy]] um, aspect [format %.3f $ratio] (2:1)"

set macros {}
set cells_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cells_area [expr {$cells_area + $area}]
    if {[string match TAPCELL* [$master getName]]} { set tap_area [expr {$tap_area + $area}] }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilisation [expr {100 * ($cells_area + $macro_area) / $core_area}]
result [expr {$utilisation >= 55 && $utilisation <= 75}] \
  "utilisation [format %.1f $utilisation]% of cells and macros over the core (55 to 75)"

# ----------------------------------------------------------------------------
# Macros: inside the core, orientation, keep-outs
# ----------------------------------------------------------------------------

set halo    [expr {2 * $dbu}]
set channel [expr {15 * $dbu}]

# Pins of a fakeram lie on its west edge; MY and R180 turn them east
proc pin_edge {inst} {
  expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

set bad_orient {}
set outside {}
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad_orient [$inst getName] }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }

  # Room in front of the pin edge: the next macro or the core edge
  if {[pin_edge $inst] eq "west"} {
    set room [expr {[$box xMin] - [$core xMin]}]
  } else {
    set room [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[pin_edge $inst] eq "west" && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    }
    if {[pin_edge $inst] eq "east" && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$room < $channel + 2 * $halo} { lappend crowded "[$inst getName] ([um $room] um)" }
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros"
result [expr {![llength $bad_orient]}] "macros unturned (R0, MY, MX, R180): [llength $bad_orient] turned [lrange $bad_orient 0 3]"
result [expr {![llength $outside]}] "macros inside the core: [llength $outside] outside [lrange $outside 0 3]"
result [expr {![llength $crowded]}] "pin edges face a channel of 19 um or more: [llength $crowded] do not [lrange $crowded 0 3]"

# No cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "no cell within 2 um of a macro: $intruders found"

# ----------------------------------------------------------------------------
# Pin sides by prefix
# ----------------------------------------------------------------------------

# Side of a placed pin, and its place along that side as a share
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set share_x [expr {($x - [$die xMin]) / [$die dx]}]
    set share_y [expr {($y - [$die yMin]) / [$die dy]}]
    if {[$box yMax] >= [$die yMax]} { return [list top $share_x] }
    if {[$box yMin] <= [$die yMin]} { return [list bottom $share_x] }
    if {[$box xMin] <= [$die xMin]} { return [list left $share_y] }
    if {[$box xMax] >= [$die xMax]} { return [list right $share_y] }
  }
  return {none 0}
}

set rules {
  axi_*       top    0.0    1.0
  sb_*        top    0.0    1.0
  pcie_clk    top    0.0    1.0
  pcie_rst_n  top    0.0    1.0
  ftl_*       bottom 0.0    1.0
  clk         bottom 0.40   0.60
  rst_n       bottom 0.0    1.0
  scan_*      bottom 0.0    1.0
  pt_in_*     left   0.3333 0.6667
  pt_out_*    right  0.3333 0.6667
}
foreach {pattern side from to} $rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    lassign [pin_side $bterm] found share
    if {$found ne $side || $share < $from - 0.001 || $share > $to + 0.001} {
      lappend wrong "[$bterm getName] ($found [format %.2f $share])"
    }
  }
  result [expr {$count > 0 && ![llength $wrong]}] \
    "pins $pattern on $side [format %.2f $from]-[format %.2f $to]: $count pins, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9 Pad}} { lappend high [$bterm getName] }
    }
  }
}
# Signal wiring, where the DEF holds any, from its NETS section
set def_file [open $::env(CHECK_DEF)]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_end   [string first "\nEND NETS" $def_text]
set high_wires [regexp -all {(?:ROUTED|NEW) (?:M8|M9|Pad) } [string range $def_text $nets_start $nets_end]]
unset def_text

set config [read [open [file join [file dirname [info script]] .. flow config.mk]]]
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
result [expr {$max_layer eq "M7"}] "signal routing set to end at $max_layer (M7)"
result [expr {![llength $high] && $high_wires == 0}] \
  "signals on M1 to M7: [llength $high] pins and $high_wires wires above M7"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan flops reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Whether an input port drives the net, true, through buffers and pairs of
# inverters
proc driven_by {net port} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [expr {!$inverted}] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
        if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
      }
    }
    set net $next
  }
  return 0
}

# Whether the net reaches the port through buffers, inverters and the
# AND with scan_en that gates each scan output
proc reaches_port {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match AND2x* $master] && $pin in {A B}} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[driven_by [$other getNet] scan_en]} { lappend queue [[$inst findITerm Y] getNet] }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}

set chains 0
set on_chains 0
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} { lappend chain_faults "scan_in\[$index\] missing"; continue }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && $length <= $scan_flops} {
    set last [lindex $loads 0]
    incr length
    set loads [scan_loads [[$last findITerm QN] getNet]]
  }
  if {$length == 0 || [llength $loads] != 0} {
    lappend chain_faults "chain $index breaks after $length flops"
    continue
  }
  if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index does not end on scan_out\[$index\]"
    continue
  }
  if {[regexp {sync_stage1} [$last getName]]} {
    lappend chain_faults "chain $index ends on a synchroniser's first stage"
  }
  incr chains
  incr on_chains $length
}
result [expr {$chains == 16 && ![llength $chain_faults]}] "16 scan chains from scan_in to scan_out: $chains found [lrange $chain_faults 0 2]"
result [expr {$on_chains == $scan_flops}] "every scan flop on a chain: $on_chains of $scan_flops"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_area 0.0
array set cluster_x {}
array set cluster_y {}
array set cluster_n {}
set flop_places {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
    if {![info exists cluster_n($cluster)]} { set cluster_x($cluster) 0; set cluster_y($cluster) 0; set cluster_n($cluster) 0 }
    set cluster_x($cluster) [expr {$cluster_x($cluster) + $x}]
    set cluster_y($cluster) [expr {$cluster_y($cluster) + $y}]
    incr cluster_n($cluster)
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_places [list $x $y]
  }
}
set clusters [lmap cluster [array names cluster_n] {
  list [expr {$cluster_x($cluster) / $cluster_n($cluster)}] [expr {$cluster_y($cluster) / $cluster_n($cluster)}]
}]
# Share of the other cells, taps aside
set share [expr {100 * $spare_area / ($cells_area - $tap_area - $spare_area)}]
result [expr {$share >= 2.9 && $share <= 3.6}] "spare cells [format %.2f $share]% of the cell area (3)"

set farthest 0.0
foreach place $flop_places {
  lassign $place x y
  set nearest 1e12
  foreach cluster $clusters {
    set distance [expr {hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1])}]
    if {$distance < $nearest} { set nearest $distance }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
result [expr {[llength $clusters] > 0 && $farthest <= 25 * $dbu}] \
  "every flop within 25 um of a spare cluster: [llength $clusters] clusters, farthest flop [um $farthest] um"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
