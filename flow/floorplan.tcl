# ============================================================================
# floorplan.tcl : SRAM rows, keep-outs and pass-through regions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_cx [expr {($core_lx + $core_ux) / 2.0}]

# Rows stop this far from a macro, and a channel between facing pin edges
# keeps 15 um of rows inside that, so that taps land in it.
set halo    [lindex $::env(MACRO_PLACE_HALO) 0]
set channel [expr {15.0 + 2 * $halo}]

puts "floorplan: core [format %.2f [expr {$core_ux - $core_lx}]] x [format %.2f [expr {$core_uy - $core_ly}]] um, channel $channel um"

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Instances of one master whose name holds the pattern, by name
proc macros_like {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Bank index from g_bank[k], escaped or not
proc bank_index {inst} {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

proc one_macro {master pattern} {
  set found [macros_like $master $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set bodies [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
              [macros_like fakeram_256x128 {g_bank.*u_body}]]
set keys   [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
              [macros_like fakeram7_256x34 {g_bank.*u_key}]]
set banks  [llength $bodies]
if {$banks == 0 || [llength $keys] != $banks} {
  error "floorplan: $banks body and [llength $keys] key SRAMs found"
}

set iq_context   [one_macro fakeram7_64x256 {u_queue_fetch.*u_iq_ctx}]
set oq_context   [one_macro fakeram7_64x256 {u_resp_poster.*u_oq_ctx}]
set iu_low       [one_macro fakeram_256x128 {u_iu_stage.*u_low}]
set iu_high      [one_macro fakeram_256x128 {u_iu_stage.*u_high}]
set stage_low    [one_macro fakeram_256x64  {u_resp_poster.*u_stage_low}]
set stage_high   [one_macro fakeram_256x64  {u_resp_poster.*u_stage_high}]
set tmf_table    [one_macro fakeram_32x46   {u_tmf_engine.*u_table}]

puts "floorplan: $banks banks"

# ----------------------------------------------------------------------------
# Placing helpers
# ----------------------------------------------------------------------------

proc width_of  {inst} { expr {[[$inst getMaster] getWidth]  / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Lower left corner in microns; the pins of a fakeram lie on its west edge,
# so MY turns them east.
# place_macro puts the pins on tracks, which can lift a macro by a few nm
# past the top of the core: it then goes down by that much and a track.
proc put_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set top   [[$block getCoreArea] yMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set over [expr {[[$inst getBBox] yMax] - $top}]
  if {$over > 0} {
    set y [expr {$y - ($over / double($dbu)) - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# A pair with its pin edges facing a shared channel; returns the east edge
proc put_pair {west east x y {top 0}} {
  global channel
  set y_west $y
  set y_east $y
  if {$top} {
    set y_west [expr {$y - [height_of $west]}]
    set y_east [expr {$y - [height_of $east]}]
  }
  put_macro $west $x $y_west MY
  set x [expr {$x + [width_of $west] + $channel}]
  put_macro $east $x $y_east R0
  return [expr {$x + [width_of $east]}]
}

proc pair_width {west east} {
  global channel
  expr {[width_of $west] + $channel + [width_of $east]}
}

# ----------------------------------------------------------------------------
# South row: context bodies by bank, staging and TMF table at the centre
# ----------------------------------------------------------------------------

# Banks of the lower half go west of centre, the rest east, each in pairs
# from west to east in bank order.
proc pairs_of {insts} {
  set pairs {}
  foreach {west east} $insts {
    if {$east eq ""} { set east $west }
    lappend pairs [list $west $east]
  }
  return $pairs
}

set west_banks [expr {($banks + 1) / 2}]
set west_pairs [pairs_of [lrange $bodies 0 [expr {$west_banks - 1}]]]
set east_pairs [pairs_of [lrange $bodies $west_banks end]]

# A bank without a partner has a channel of its own on its west, which its
# pins face.
proc put_group {pairs x y {top 0}} {
  global channel
  foreach pair $pairs {
    lassign $pair west east
    if {$west eq $east} {
      set x [expr {$x + $channel}]
      put_macro $west $x [expr {$top ? $y - [height_of $west] : $y}] R0
      set x [expr {$x + [width_of $west]}]
    } else {
      set x [put_pair $west $east $x $y $top]
    }
  }
  return $x
}

proc group_width {pairs} {
  global channel
  set width 0
  foreach pair $pairs {
    lassign $pair west east
    set width [expr {$width + ($west eq $east ? $channel + [width_of $west] : [pair_width $west $east])}]
  }
  return $width
}

put_group $west_pairs $core_lx $core_ly
put_group $east_pairs [expr {$core_ux - [group_width $east_pairs]}] $core_ly

set centre_x [expr {$core_cx - [pair_width $stage_low $stage_high] / 2.0}]
put_pair $stage_low $stage_high $centre_x $core_ly

# The TMF table stands on the east staging SRAM, its pins on the same
# channel. A gap of one halo keeps the router's way to the top pins of the
# lower SRAM clear of the upper one's obstruction.
set stage_high_box [$stage_high getBBox]
put_macro $tmf_table [expr {[$stage_high_box xMin] / double($dbu)}] \
  [expr {[$stage_high_box yMax] / double($dbu) + $halo}] R0

# ----------------------------------------------------------------------------
# North row: queue contexts and IU staging at the centre, keys outward
# ----------------------------------------------------------------------------

set north_width [expr {[pair_width $iq_context $iu_low] + [pair_width $iu_high $oq_context]}]
set x [expr {$core_cx - $north_width / 2.0}]
set north_west_end $x
set x [put_pair $iq_context $iu_low $x $core_uy 1]
set north_east_end [put_pair $iu_high $oq_context $x $core_uy 1]

# Each key pair stands one channel above its body pair, not on the north
# edge, so that the bank's key and body reads stay short. Where the north
# row leaves no room the pairs are packed outward from the centre.
set body_top $core_ly
foreach body $bodies {
  set body_top [expr {max($body_top, [[$body getBBox] yMax] / double($dbu))}]
}
set key_y [expr {$body_top + $channel}]
set key_height [height_of [lindex $keys 0]]
if {$key_y + $key_height + 15.0 + $halo > $core_uy} {
  error "floorplan: no rows of 15 um left above the keys at y [format %.2f $key_y]"
}

proc body_centre {pair} {
  set box_west [[lindex $pair 0] getBBox]
  set box_east [[lindex $pair 1] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([$box_west xMin] + [$box_east xMax]) / 2.0 / $dbu}
}

set limit $north_west_end
foreach pair [lreverse $west_pairs] {
  lassign $pair west east
  set key_west [lindex $keys [bank_index $west]]
  set key_east [lindex $keys [bank_index $east]]
  set width [group_width [list [list $key_west $key_east]]]
  set x [expr {min($limit, [body_centre $pair] + $width / 2.0) - $width}]
  set x [expr {max($x, $core_lx)}]
  put_group [list [list $key_west $key_east]] $x $key_y
  set limit $x
}

set limit $north_east_end
foreach pair $east_pairs {
  lassign $pair west east
  set key_west [lindex $keys [bank_index $west]]
  set key_east [lindex $keys [bank_index $east]]
  set width [group_width [list [list $key_west $key_east]]]
  set x [expr {max($limit, [body_centre $pair] - $width / 2.0)}]
  set x [expr {min($x, $core_ux - $width)}]
  put_group [list [list $key_west $key_east]] $x $key_y
  set limit [expr {$x + $width}]
}

# Distance from each key to the nearest edge of its body
foreach key $keys body $bodies {
  set key_box  [$key getBBox]
  set body_box [$body getBBox]
  set dx [expr {max(0, max([$key_box xMin] - [$body_box xMax], [$body_box xMin] - [$key_box xMax]))}]
  set dy [expr {max(0, max([$key_box yMin] - [$body_box yMax], [$body_box yMin] - [$key_box yMax]))}]
  puts [format "floorplan: bank %d key %.1f um from its body" [bank_index $key] [expr {hypot($dx, $dy) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Checks and keep-outs
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend placed $inst }
}

foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core: [$box xMin] [$box yMin] [$box xMax] [$box yMax] against [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Gaps that leave rows under 10 um, between macros of one row or at the
# core's edge, lose their rows at the taps step. They are blocked for the
# placer too, which else spreads cells into them.
proc block_gaps {row_insts bottom top} {
  global halo core_lx core_ux
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges [list [list $core_lx $core_lx $bottom $top]]
  foreach inst $row_insts {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  lappend edges [list $core_ux $core_ux $bottom $top]
  set edges [lsort -real -index 0 $edges]
  set previous [lindex $edges 0]
  foreach edge [lrange $edges 1 end] {
    set gap_lx [lindex $previous 1]
    set gap_ux [lindex $edge 0]
    set gap [expr {$gap_ux - $gap_lx}]
    if {$gap > 0.01 && $gap < 10.0 + 2 * $halo} {
      set low  [expr {max([lindex $previous 2], [lindex $edge 2])}]
      set high [expr {min([lindex $previous 3], [lindex $edge 3])}]
      odb::dbBlockage_create $block [expr {round($gap_lx * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($gap_ux * $dbu)}] [expr {round($high * $dbu)}]
      puts "floorplan: blocked gap [format %.2f $gap] um at x [format %.2f $gap_lx]"
    }
    if {[lindex $edge 1] > [lindex $previous 1]} { set previous $edge }
  }
}

set south_row {}
set north_row {}
set south_top $core_ly
set north_bottom $core_uy
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $dbu} {
    lappend south_row $inst
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
  if {[$core yMax] - [$box yMax] < $dbu} {
    lappend north_row $inst
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}
block_gaps $south_row $core_ly $south_top
block_gaps $north_row $north_bottom $core_uy
block_gaps $keys $key_y [expr {$key_y + $key_height}]

# ----------------------------------------------------------------------------
# Pass-through regions
# ----------------------------------------------------------------------------

# Each pass-through stage is held to a column at a third and two thirds of
# the width, between the macro rows, so that its wires split the crossing
# into three even spans. Other cells may share the columns.
set region_width 14.0
foreach {stage share} {stage1 0.3333 stage2 0.6667} {
  set centre  [expr {$core_lx + $share * ($core_ux - $core_lx)}]
  set lx [expr {round(($centre - $region_width / 2) * $dbu)}]
  set ux [expr {round(($centre + $region_width / 2) * $dbu)}]
  set ly [$core yMin]
  set uy [$core yMax]
  foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMax] <= $lx || [$box xMin] >= $ux} continue
    if {[$box yMin] - [$core yMin] < 60 * $dbu} { set ly [expr {max($ly, [$box yMax])}] }
    if {[$core yMax] - [$box yMax] < 60 * $dbu} { set uy [expr {min($uy, [$box yMin])}] }
  }
  set ly [expr {$ly + round($halo * $dbu)}]
  set uy [expr {$uy - round($halo * $dbu)}]

  set region [odb::dbRegion_create $block "passthrough_$stage"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region "passthrough_$stage"]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp [format {u_passthrough\\?\.%s_} $stage] [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region passthrough_$stage holds $members instances in [format {%.1f %.1f %.1f %.1f} \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]"
}
