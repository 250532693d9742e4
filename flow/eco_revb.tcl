# ============================================================================
# eco_revb.tcl : revision B from spare cells on revision A's layout
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : "abort reserve"}]
foreach change $changes {
  if {$change ni {abort reserve}} { error "eco: no change named $change" }
}

# ----------------------------------------------------------------------------
# Revision A as found
# ----------------------------------------------------------------------------

# Names come with or without escaped brackets, and registers carry the
# synthesis suffix after a dollar sign
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

set places {}
set registers {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  dict set places [$inst getName] [list [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]
  set name [plain_name $inst]
  if {[string match spare_* $name]} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} { set output [$inst findITerm QN] }
    if {$output ne "NULL" && [$output getNet] eq "NULL"} { lappend spares $inst }
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    dict set registers [lindex [split $name \$] 0] $inst
  }
}
set instances_before [dict size $places]
puts "eco: [dict size $registers] registers, [llength $spares] free spare cells"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: register $name is not in the layout"
  }
  dict get $::registers $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Spares and pins
# ----------------------------------------------------------------------------

set touched_nets {}
set touched_cells {}
set spare_use {}
set before_nets {}
set after_nets {}

proc touch {net inst} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] $net }
  dict set ::touched_cells $::change [$inst getName] 1
}

# The free spare of a master with the least wire to the cells it joins,
# counted as the sum of distances between centres. A spare gate is
# dont_touch in the layout, so the flag is taken off for the edit and set
# again after it.
proc take_spare {master anchors} {
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [centre $inst] spare_x spare_y
    set distance 0
    foreach anchor $anchors {
      lassign [centre $anchor] x y
      incr distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $master" }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  dict set ::spare_use [$best getName] [$best isDoNotTouch]
  $best setDoNotTouch 0
  puts [format "eco: %s takes %s (%s), %.1f um from the %d cells it joins" $::change [$best getName] $master \
    [expr {double($best_distance) / $::dbu}] [llength $anchors]]
  return $best
}

# Pin moves, both nets marked for routing
proc repin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet] $inst
  $iterm disconnect
  $iterm connect $net
  touch $net $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block "eco_revb_$name"]
  $net setSigType SIGNAL
  return $net
}

# The output of a register with its sense: QN gives the complement. An
# output that nothing reads gets a net of its own.
proc register_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net "[string map {. _ [ _ ] _} [lindex [split [plain_name $inst] \$] 0]]_$pin"]
      $iterm connect $net
      touch $net $inst
    }
    return [list $net [expr {$pin eq "QN"}]]
  }
  error "eco: [$inst getName] has no Q or QN"
}

# A signal in the sense asked for, through a spare inverter where needed
proc sensed {inst want_complement anchors name} {
  lassign [register_output $inst] net complement
  if {$complement == $want_complement} { return $net }
  set inverter [take_spare INVx1_ASAP7_75t_R [concat [list $inst] $anchors]]
  set output [new_net $name]
  repin $inverter A $net
  repin $inverter Y $output
  return $output
}

# Both senses of a register's output: the Q or QN net, and the nets of
# inverters that it drives
proc output_nets {inst} {
  set true {}
  set complement {}
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {$pin eq "Q"} { lappend true $net } else { lappend complement $net }
    foreach load [$net getITerms] {
      if {![string match INV* [[[$load getInst] getMaster] getName]]} continue
      set inverted [[[$load getInst] findITerm Y] getNet]
      if {$inverted eq "NULL"} continue
      if {$pin eq "Q"} { lappend complement $inverted } else { lappend true $inverted }
    }
  }
  list $true $complement
}

# Combinational cells in the fan-in of a net, back to registers, macros and
# ports
proc fanin_cone {net} {
  set cone {}
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        set source [$input getNet]
        if {[$input getIoType] ne "INPUT" || $source eq "NULL"} continue
        if {[$source getSigType] in {POWER GROUND}} continue
        lappend todo $source
      }
    }
  }
  return $cone
}

# Worst setup and hold slack of paths through a net, on extracted wires
proc report_through {when nets} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  foreach name $nets {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -sort_by_slack] 0]
      if {$path eq ""} { error "eco: no $delay path through $name" }
      puts [format "eco: %s %s slack %s ps through %s, at %s" $when $delay [sta::format_time [$path slack] 1] \
        $name [get_full_name [$path pin]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Change 1: a committed completion keeps its own status
# ----------------------------------------------------------------------------

# cpl_body_abort takes lookup2_abort & ~lookup2_committed from a spare OA21
# before its D pin, whose A2 stays on the cluster's tie-low net
if {"abort" in $changes} {
  set abort_register     [register u_bank_xbar.cpl_body_abort]
  set committed_register [register u_bank_xbar.lookup2_committed]
  set abort_net [[$abort_register findITerm D] getNet]
  set abort_driver ""
  foreach iterm [$abort_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set abort_driver [$iterm getInst] }
  }
  lappend before_nets [$abort_net getName]
}

# ----------------------------------------------------------------------------
# Change 2: two outbound elements kept for TMF responses
# ----------------------------------------------------------------------------

# space_ok takes & reserve_room. In the RTL seg_enable is read by the space
# check alone, so every logic load of its output outside the register's own
# hold loop moves to seg_enable & reserve_room in the same sense: a spare
# NOR2 of the two QN outputs gives the product, and a spare inverter its
# complement for loads of QN. The hold loop and the scan input stay. Where
# synthesis shares the hold loop's inverter with the space check, the
# inverter's other loads take the product itself.
if {"reserve" in $changes} {
  set enable_register [register u_resp_poster.seg_enable]
  set room_register   [register u_resp_poster.reserve_room]

  lassign [register_output $enable_register] enable_output enable_complement
  if {!$enable_complement} { error "eco: seg_enable has no QN output" }
  set enable_d    [[$enable_register findITerm D] getNet]
  set enable_cone [fanin_cone $enable_d]
  set enable_loads {}
  set enable_true_loads {}
  foreach iterm [$enable_output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {$pin ne "SI"} { error "eco: seg_enable reaches [$inst getName]/$pin" }
      continue
    }
    if {[dict exists $enable_cone [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set inverter [string match INV* [[$inst getMaster] getName]]
      foreach next [$output getITerms] {
        if {[$next getIoType] ne "INPUT"} continue
        set next_inst [$next getInst]
        set next_pin  [[$next getMTerm] getName]
        if {$next_inst eq $enable_register && $next_pin eq "D"} continue
        if {[dict exists $enable_cone [$next_inst getName]]} continue
        if {!$inverter || [$next_inst findITerm CLK] ne "NULL"} {
          error "eco: [$inst getName] holds seg_enable and also feeds [$next_inst getName]"
        }
        lappend enable_true_loads [list $next_inst $next_pin]
        puts "eco: space check reads seg_enable at [$next_inst getName]/$next_pin behind the hold loop's [$inst getName]"
        set next_output [$next_inst findITerm Y]
        if {$next_output ne "NULL" && [$next_output getNet] ne "NULL"} { lappend before_nets [[$next_output getNet] getName] }
      }
      puts "eco: [$inst getName]/$pin holds seg_enable, stays"
      continue
    }
    lappend enable_loads [list $inst $pin]
    puts "eco: space check reads ~seg_enable at [$inst getName]/$pin ([[$inst getMaster] getName])"
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend before_nets [[$output getNet] getName] }
  }
  if {![llength $enable_loads] && ![llength $enable_true_loads]} { error "eco: no logic load of seg_enable" }
}

# ----------------------------------------------------------------------------
# Timing of revision A
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
report_through before $before_nets

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {"abort" in $changes} {
  set change  abort
  set anchors [list $abort_register $abort_driver $committed_register]
  set not_committed [sensed $committed_register 1 $anchors committed_n]
  set gate [take_spare OA21x2_ASAP7_75t_R $anchors]
  set report_net [new_net abort_report]
  repin $gate A1 $abort_net
  repin $gate B $not_committed
  repin $gate Y $report_net
  repin $abort_register D $report_net
  lappend after_nets [$report_net getName]
}

if {"reserve" in $changes} {
  set change  reserve
  set anchors [concat [list $enable_register $room_register] [lmap load [concat $enable_loads $enable_true_loads] {lindex $load 0}]]
  set room_n  [sensed $room_register 1 $anchors room_n]

  # The room register's output also carries its scan hop, which can run for
  # tens of microns and slows the register into the space check. Far scan
  # inputs move behind a spare buffer beside the register.
  set far_scan {}
  lassign [centre $room_register] room_x room_y
  foreach iterm [$room_n getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "SI"} continue
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $room_x) + abs($y - $room_y) > 10 * $::dbu} { lappend far_scan [$iterm getInst] }
  }
  if {[llength $far_scan]} {
    set buffer [take_spare BUFx2_ASAP7_75t_R [list $room_register]]
    set scan_net [new_net room_scan]
    repin $buffer A $room_n
    repin $buffer Y $scan_net
    foreach inst $far_scan {
      puts "eco: scan input of [$inst getName] moves behind [$buffer getName]"
      repin $inst SI $scan_net
    }
  }

  set gate [take_spare NOR2x1_ASAP7_75t_R $anchors]
  set space_net [new_net space_room]
  repin $gate A $enable_output
  repin $gate B $room_n
  repin $gate Y $space_net
  if {[llength $enable_loads]} {
    set inverter [take_spare INVx1_ASAP7_75t_R [concat [list $gate] [lmap load $enable_loads {lindex $load 0}]]]
    set space_n [new_net space_room_n]
    repin $inverter A $space_net
    repin $inverter Y $space_n
    lappend after_nets [$space_n getName]
  }
  foreach load $enable_loads {
    lassign $load inst pin
    repin $inst $pin $space_n
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend after_nets [[$output getNet] getName] }
  }
  foreach load $enable_true_loads {
    lassign $load inst pin
    repin $inst $pin $space_net
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend after_nets [[$output getNet] getName] }
  }
  lappend after_nets [$space_net getName]
}

# ----------------------------------------------------------------------------
# Gate counts
# ----------------------------------------------------------------------------

set limit 30
set over 0
foreach change $changes {
  set cells [dict keys [dict get $touched_cells $change]]
  set used [llength [lsearch -all -glob [lmap cell $cells {string map {\\ ""} $cell}] spare_*]]
  puts [format "eco: change %s touches %d gates, %d spare and %d repinned" \
    $change [llength $cells] $used [expr {[llength $cells] - $used}]]
  if {[llength $cells] > $limit} { incr over }
}
if {$over} { error "eco: a change touches more than $limit gates" }

dict for {name flag} $spare_use {
  [$block findInst $name] setDoNotTouch $flag
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed go, and the router draws them anew
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched_nets] nets to route again"

global_route -end_incremental

# Antennas take metal bridges only: the respin adds no cell
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks against revision A
# ----------------------------------------------------------------------------

set moved 0
set instances_after 0
foreach inst [$block getInsts] {
  incr instances_after
  set box [$inst getBBox]
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $places $name] || [dict get $places $name] ne $now} {
    incr moved
    puts "eco: $name differs from revision A"
  }
}
puts "eco: $instances_after instances (revision A $instances_before), $moved added, moved or resized"
if {$moved || $instances_after != $instances_before} { error "eco: cells changed" }

# A check of the whole layout, not only of the last route's windows
set report $::env(REPORTS_DIR)/6_eco_drc_check.rpt
detailed_route -check_only -output_drc $report
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco: $violations router violations"
if {$violations} { error "eco: the router left violations, see $report" }

# ----------------------------------------------------------------------------
# Timing of revision B
# ----------------------------------------------------------------------------

report_through after $after_nets

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_def $::env(RESULTS_DIR)/6_1_eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_1_eco.v
