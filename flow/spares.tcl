# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# One set of each: gates, AO/OA cells and scan flops
set recipe {
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  INVx1_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    1
  XOR2x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R   1
  OA21x2_ASAP7_75t_R   1
  AOI22x1_ASAP7_75t_R  1
  OAI22x1_ASAP7_75t_R  1
  SDFHx1_ASAP7_75t_R   2
}

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match SDFH* [$master getName]]} { lappend flops $inst }
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

# A grid of 30 um leaves every point within 21 um of a grid point. Each
# point that has flops near it gets a cluster at the middle of those flops,
# which keeps clusters out of the SRAMs.
set pitch [expr {30 * $dbu}]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set rows    [expr {int(ceil([$core dy] / double($pitch)))}]
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell "[expr {min($columns - 1, ($x - [$core xMin]) / $pitch)}],[expr {min($rows - 1, ($y - [$core yMin]) / $pitch)}]"
  if {![info exists count($cell)]} { set count($cell) 0; set sum_x($cell) 0; set sum_y($cell) 0 }
  incr count($cell)
  set sum_x($cell) [expr {$sum_x($cell) + $x}]
  set sum_y($cell) [expr {$sum_y($cell) + $y}]
}

set places {}
foreach cell [lsort [array names count]] {
  lappend places [list [expr {$sum_x($cell) / $count($cell)}] [expr {$sum_y($cell) / $count($cell)}]]
}

# Flops crowded to one side of a grid cell can leave others more than 21 um
# from its middle. Such flops get a cluster at the middle of the far flops
# around the first of them, until every flop is within 20 um of a place;
# legalisation spreads a cluster by a few um.
set reach [expr {20.0 * $dbu}]

proc far_flops {flops places reach} {
  set far {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set near 0
    foreach place $places {
      if {hypot($x - [lindex $place 0], $y - [lindex $place 1]) <= $reach} { set near 1; break }
    }
    if {!$near} { lappend far [list $x $y] }
  }
  return $far
}

set far [far_flops $flops $places $reach]
while {[llength $far]} {
  lassign [lindex $far 0] seed_x seed_y
  set far_x 0.0
  set far_y 0.0
  set far_count 0
  foreach point $far {
    lassign $point x y
    if {hypot($x - $seed_x, $y - $seed_y) > $reach} continue
    set far_x [expr {$far_x + $x}]
    set far_y [expr {$far_y + $y}]
    incr far_count
  }
  lappend places [list [expr {$far_x / $far_count}] [expr {$far_y / $far_count}]]
  puts [format "spares: a cluster for %d flops more than 20 um from the others, at (%.1f, %.1f) um" \
    $far_count [expr {$far_x / $far_count / $dbu}] [expr {$far_y / $far_count / $dbu}]]
  set far [far_flops $flops $places $reach]
}

# Extra clusters beside the registers at the two points that a later
# revision changes: the poster's space check, read from seg_enable, and the
# completion's abort flag in the crossbar. reserve_room is read only by the
# space check of that revision, so nothing holds it near that logic in this
# one: it moves beside seg_enable, to keep the respin's wire from it short.
proc register_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$*" [string map {\\ ""} [$inst getName]]]} { return $inst }
  }
  error "spares: no register $name"
}

set change_points {}
foreach name {u_resp_poster.seg_enable u_bank_xbar.cpl_body_abort} {
  set box [[register_inst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend places [list [expr {$x + 3 * $dbu}] $y]
  dict set change_points $name [list $x $y]
  puts [format "spares: a cluster beside %s at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set room [register_inst u_resp_poster.reserve_room]
lassign [dict get $change_points u_resp_poster.seg_enable] x y
$room setLocation [expr {round($x - 2 * $dbu)}] $y
$room setPlacementStatus PLACED
puts "spares: u_resp_poster.reserve_room moved beside u_resp_poster.seg_enable"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Each cluster takes the recipe's cells in turn until it holds its share of
# 3.3% of the cell area. Repair after the tree adds some 6% of cells, so a
# bare 3% here ends below 3% of the final cell area.
set spare_share 0.033
set cluster_area [expr {$spare_share * $cell_area / [llength $places]}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net  [[$block findBTerm clk] getNet]
set spare_area 0.0
set spare_cells 0

set cluster 0
foreach place $places {
  lassign $place x y
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {round($x)}] [expr {round($y)}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set index 0
  set area 0.0
  while {$area < $cluster_area} {
    foreach {name number} $recipe {
      set master [$db findMaster $name]
      for {set n 0} {$n < $number && $area < $cluster_area} {incr n} {
        set inst [odb::dbInst_create $block $master "spare_${cluster}_$index"]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] eq "CLK"} {
            [$inst findITerm CLK] connect $clock_net
          } else {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED

        # Flops stay free for the tree builder, which stops at a fixed one
        if {![string match SDFH* $name]} { $inst setDoNotTouch 1 }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr index
      }
    }
  }
  set spare_area [expr {$spare_area + $area}]
  incr spare_cells $index
  incr cluster
}

global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2 or %.2f%% of %.1f um2 of cells" \
  $cluster $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
