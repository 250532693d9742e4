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

# Flops go up a column in bands of 2 um, left to right and back again
proc serpentine {insts} {
  set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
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

# clk flops in 15 columns of equal count from west to east
set clk_chains 15
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $clk_flops { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }]
set per_chain [expr {int(ceil([llength $by_x] / double($clk_chains)))}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [safe_end [serpentine $column]]
}
lappend chains [safe_end [serpentine $pcie_flops]]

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
