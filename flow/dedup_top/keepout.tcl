# Repair at the route stage and in the ECO buffers a net along its global route. Where that route
# crosses a tile on M6 and M7, the buffers land on the tile, and detailed placement moved them
# into the nearest channel, so the full route that followed ran each such net down one channel
# and up another (R13: 380 ps in one 25 fF net, from the band over tile 1 through repeaters at
# x = 245 and 128 um). With the channels blocked alone, detailed placement took such a buffer to
# the rows below the tiles instead (R14: a BUFx16f at y = 4.1 um on a net between two band cells,
# 250 ps of wire). The top therefore keeps new cells out of the channels and the strips beside the
# outer tiles, from the tiles' south edge to 10 um below their north edge, and first lifts every
# new repair buffer that stands between those heights, over a tile or in a channel, straight up to
# the band's bottom row; the nets that the band's buffers serve run between band cells or to the
# tiles' north pins. The top 10 um of each channel stay open: the band's cells spill into them.
# The cells that stand in the channels before repair (the tiles' arms of the clock tree, the
# drivers of the tiles' side pins) stay where they are (flow/lib/keepout.tcl).
set keepout_band {}

proc repair_keepout_rects {} {
  global keepout_band
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dedup_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $tiles] != 4} {
    error "repair keep-outs: [llength $tiles] tiles found, the top has four"
  }
  set tiles [lsort -integer -index 0 $tiles]
  set y_low [lindex $tiles 0 1]
  set y_top [lindex $tiles 0 3]
  set keepout_band [list $y_low $y_top]
  set y_high [expr {$y_top - 10 * $dbu}]
  set core [$block getCoreArea]
  set rects {}
  set x_low [$core xMin]
  foreach tile $tiles {
    if {[lindex $tile 0] > $x_low} {
      lappend rects [list $x_low $y_low [lindex $tile 0] $y_high]
    }
    set x_low [lindex $tile 2]
  }
  if {[$core xMax] > $x_low} {
    lappend rects [list $x_low $y_low [$core xMax] $y_high]
  }
  return $rects
}

proc repair_keepout_lift {x y} {
  global keepout_band
  lassign $keepout_band y_low y_top
  if {$y >= $y_low && $y < $y_top} {
    return [list $x $y_top]
  }
  return {}
}
