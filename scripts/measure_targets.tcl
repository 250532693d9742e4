# ============================================================================
# measure_targets.tcl : layout targets that sign-off does not measure
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set slvt_max          [limit TARGET_SLVT_MAX 32]
set utilisation_min   [limit TARGET_UTILISATION_MIN 60]
set spare_min         [limit TARGET_SPARE_MIN 3]
set spare_distance    [limit TARGET_SPARE_DISTANCE 25]
set stage             [limit TARGET_STAGE place]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set layout $::env(TARGET_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The core is the span of the rows, which a DEF carries
set rows [lmap row [$block getRows] { $row getBBox }]
set core_x0 [tcl::mathfunc::min {*}[lmap box $rows { $box xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $rows { $box xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]
set core_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0)}]

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and count in no share
set cells         0
set slvt_cells    0
set placed_area   0.0
set logic_area    0.0
set spare_area    0.0
set spare_count   0
set flops         {}
array set cluster_x {}
array set cluster_y {}
array set cluster_n {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} continue
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue

  incr cells
  if {[string match *_SL $name]} { incr slvt_cells }

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    if {![info exists cluster_n($cluster)]} {
      set cluster_x($cluster) 0.0
      set cluster_y($cluster) 0.0
      set cluster_n($cluster) 0
    }
    set cluster_x($cluster) [expr {$cluster_x($cluster) + $x}]
    set cluster_y($cluster) [expr {$cluster_y($cluster) + $y}]
    incr cluster_n($cluster)
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {^(DFF|SDF)} $name] && [$inst isPlaced]} {
    lappend flops $x $y
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set slvt_share  [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
set utilisation [expr {100.0 * $placed_area / $core_area}]
set spare_share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]

# Distance from each flop to the middle of the nearest cluster
set clusters {}
foreach cluster [array names cluster_n] {
  lappend clusters [expr {$cluster_x($cluster) / $cluster_n($cluster)}] [expr {$cluster_y($cluster) / $cluster_n($cluster)}]
}
set farthest 0.0
set farthest_at {}
if {[llength $clusters]} {
  foreach {x y} $flops {
    set nearest Inf
    foreach {cx cy} $clusters {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set farthest [expr {$farthest / $dbu}]
} else {
  set farthest Inf
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set failures 0
proc row {figure measured limit ok} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-44s %14s %12s   %s" $figure $measured $limit [expr {$ok ? "pass" : "FAIL"}]]
}

puts "layout: $layout ($stage)"
puts [format "%-44s %14s %12s   %s" "target" "measured" "limit" "result"]
puts [string repeat - 82]
row "SLVT share of $cells cells" [format %.2f%% $slvt_share] "<= $slvt_max%" \
  [expr {$slvt_share <= $slvt_max}]

# The outline's starting utilisation is judged at the first placement
if {$stage eq "place"} {
  row "utilisation at first placement" [format %.2f%% $utilisation] ">= $utilisation_min%" \
    [expr {$utilisation >= $utilisation_min}]
} else {
  puts [format "%-44s %14s %12s   %s" "utilisation now" [format %.2f%% $utilisation] "" "-"]
}

row "spare cells, $spare_count, share of logic area" [format %.2f%% $spare_share] ">= $spare_min%" \
  [expr {$spare_share >= $spare_min}]
row "farthest flop from a spare cluster ([llength [array names cluster_n]])" [format "%.1f um" $farthest] \
  "<= $spare_distance um" [expr {$farthest <= $spare_distance}]
if {[llength $farthest_at]} {
  puts [format "  farthest flop at (%.1f, %.1f) um" {*}$farthest_at]
}

if {$failures} {
  puts "measure_targets: $failures targets missed"
  exit 1
}
puts "measure_targets: all targets met"
exit 0
