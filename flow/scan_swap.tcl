# ============================================================================
# scan_swap.tcl : scan flops and clock gate test enables
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's scan flops have the inverting output of the plain ones, so a
# swap keeps the function. It runs before the core is sized, so that the
# utilisation counts the scan flops. The scan input stays open until the chains are
# stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} continue

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }

  # Rebuilt under the same name, since the masters' pins differ
  set inst_name [$inst getName]
  set location  [$inst getLocation]
  set status    [$inst getPlacementStatus]
  set group     [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers. In shift
# every gate must pass the clock, so each test enable joins scan_en, and a
# tie cell left without loads is removed.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { dict set ties [$iterm getInst] $net }
    }
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
}
set removed 0
dict for {tie net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: $joined clock gate test enables joined to scan_en, $removed tie cells removed"

# ----------------------------------------------------------------------------
# Respin point
# ----------------------------------------------------------------------------

# Revision A leaves the poster's reserve_room register unread, and the
# floorplan's removal of dead logic would take it. Revision B joins it to
# the space check, so it is held untouched until its scan chain loads it.
set kept 0
foreach inst [$block getInsts] {
  if {[string match {u_resp_poster.reserve_room*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 1} { error "scan: $kept cells for u_resp_poster.reserve_room, one expected" }
puts "scan: u_resp_poster.reserve_room kept for the respin"
