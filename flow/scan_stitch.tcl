# ============================================================================
# scan_stitch.tcl : scan chains by location after the first placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_source.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The respin's register was held through the floorplan's removal of dead
# logic. Its chain now loads it, and the tree must reach its clock pin.
foreach inst [$block getInsts] {
  if {[string match {u_resp_poster.reserve_room*} [$inst getName]]} { $inst setDoNotTouch 0 }
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set clk_flops  {}
set pcie_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set source [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
  switch -- $source {
    clk      { lappend clk_flops $inst }
    pcie_clk { lappend pcie_flops $inst }
    default  { error "scan: [$inst getName] is clocked by no clock port" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The registers behind one clock gate stay together in a chain. Each gate
# gets a branch of its own in the tree, and a shift path from one gated
# branch to another needed hold buffers five times as often as one inside
# a branch. A gate's registers form one group, and every other register is
# a group of its own.
proc groups {insts} {
  set members [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {[lindex [clock_source $net] 1] ? [$net getName] : [$inst getName]}]
    dict lappend members $key $inst
  }
  set result {}
  dict for {key group} $members {
    set x 0
    set y 0
    foreach inst $group {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $group]
    lappend result [list [expr {$x / $count}] [expr {$y / $count}] $group]
  }
  return $result
}

# Groups go up a column in bands of 2 um, left to right and back again, by
# their centres, and so do the registers inside each group
proc serpentine_key {x y} {
  set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lappend keyed [list {*}[serpentine_key [lindex $entry 0] [lindex $entry 1]] [lindex $entry 2]]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc chain_order {groups} {
  set chain {}
  foreach group [serpentine $groups] {
    lappend chain {*}[serpentine [lmap inst $group { list {*}[centre $inst] $inst }]]
  }
  return $chain
}

# A chain never ends on the first stage of a synchroniser, which would put
# a metastable flop straight on a scan output.
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [regexp {sync_stage1} [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
  }
  return $chain
}

# clk groups in 15 columns of about equal count from west to east
set clk_chains 15
set per_chain [expr {[llength $clk_flops] / double($clk_chains)}]
set columns {}
set column {}
set count 0
foreach group [lsort -integer -index 0 [groups $clk_flops]] {
  set size [llength [lindex $group 2]]
  if {[llength $columns] < $clk_chains - 1 && $count + $size / 2.0 > $per_chain * ([llength $columns] + 1)} {
    lappend columns $column
    set column {}
  }
  lappend column $group
  incr count $size
}
lappend columns $column

set chains {}
foreach column $columns {
  lappend chains [safe_end [chain_order $column]]
}
lappend chains [safe_end [chain_order [groups $pcie_flops]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc drop_tie {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

set index 0
foreach chain $chains {
  if {![llength $chain]} { error "scan: chain $index is empty" }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The RTL ties the scan outputs low, through buffers on one tie cell. A
  # driver goes with its net once nothing else hangs on it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  drop_tie $tied

  # Each chain leaves through an AND with scan_en, so that scan_out is low
  # in functional mode as in the RTL, and never X from a data register that
  # has no reset.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out\[$index\]"]
  if {$gated eq "NULL"} {
    set gated [odb::dbNet_create $block "scan_out_gate_${index}_y"]
  }
  [$gate findITerm Y] connect $gated
  $scan_out connect $gated

  puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
