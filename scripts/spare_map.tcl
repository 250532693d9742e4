# ============================================================================
# spare_map.tcl : map of spare cells and their tied inputs
# ============================================================================

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Input sources
# ----------------------------------------------------------------------------

# low or high for a net driven by a tie cell, else the net's name
proc input_source {net} {
  if {$net eq "NULL" || $net eq ""} { return open }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [[[$iterm getInst] getMaster] getName]
    if {[string match TIELO* $driver]} { return low }
    if {[string match TIEHI* $driver]} { return high }
  }
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# Orientations as DEF writes them
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set file [open $::env(SPARE_CSV) w]
puts $file "instance,cell,x_um,y_um,orientation,cluster,tied_low,tied_high,other_inputs,output_net"

set cell_area  0.0
set spare_area 0.0
set used 0
set ties 0
array set count {}
set clusters {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]

  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    lappend spares [list [$inst getName] $inst $cluster]
    set spare_area [expr {$spare_area + $area}]
    if {[string match TIE* [$master getName]]} { incr ties } else { incr count([$master getName]) }
    if {$cluster ni $clusters} { lappend clusters $cluster }
  }
}

foreach spare [lsort -dictionary -index 0 $spares] {
  lassign $spare name inst cluster
  set master [$inst getMaster]

  set low {}
  set high {}
  set other {}
  set output {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend output [$net getName]
      }
      continue
    }
    switch -- [set source [input_source [$iterm getNet]]] {
      low     { lappend low $pin }
      high    { lappend high $pin }
      default { lappend other "$pin=$source" }
    }
  }
  if {[llength $output] && ![string match TIE* [$master getName]]} { incr used }

  set box [$inst getBBox]
  puts $file [join [list $name [$master getName] \
    [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
    [dict get $orientations [$inst getOrient]] $cluster [join $low " "] [join $high " "] [join $other " "] [join $output " "]] ,]
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set total 0
set types {}
foreach name [lsort [array names count]] {
  incr total $count($name)
  lappend types "[regsub {_ASAP7_75t_.*} $name {}] $count($name)"
}
puts [format "spares: %d cells and %d tie cells in %d clusters (%s), %.1f um2 or %.2f%% of %.1f um2 of standard cells, %d in use" \
  $total $ties [llength $clusters] [join $types ", "] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $used]
