# the tap inserter drops or skips row pieces that are too short for its pattern,
# as in pin channels; each such piece gets a tap at both ends and one every
# tap_distance, so that any cell placed there later is tapped
proc tap_short_rows {tap_master tap_distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master]
  set tap_width [$master getWidth]
  set step [to_dbu $tap_distance]

  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set tapped 0
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] {
        if {$x >= $x0 && $x < $x1} {
          set tapped 1
          break
        }
      }
    }
    if {$tapped || $x1 - $x0 < $tap_width} continue

    set site_width [[$row getSite] getWidth]
    set positions [list $x0 [expr {$x1 - $tap_width}]]
    for {set x [expr {$x0 + $step}]} {$x < $x1 - $tap_width} {incr x $step} {
      lappend positions [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
    }
    foreach x [lsort -integer -unique $positions] {
      set inst [odb::dbInst_create $block $master "TAP_[$row getName]_$x"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
  return $added
}
