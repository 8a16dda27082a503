# REPAIR KEEP-OUTS
# A level can keep repair's new cells out of areas of its floorplan, in flow/<level>/keepout.tcl:
# proc repair_keepout_rects returns rectangles in database units where no new cell may stay, and
# proc repair_keepout_lift {x y} returns the point to which a new repair buffer found at (x, y)
# is taken before legalization, or nothing to leave it. Hold buffers stay where repair put them,
# beside the pins they delay. The cells that stand in the rectangles when the stage starts stay
# where they are; detailed placement moves every other cell out, as far as it must (up to 200 um
# across and 100 um up or down). A level without that file is placed as before.
set keepout_rects {}
set keepout_cells {}
set keepout_before [dict create]

proc keepout_load {} {
  global keepout_rects keepout_cells keepout_before
  if {![file exists flow/$::env(DESIGN)/keepout.tcl]} {
    return
  }
  source flow/$::env(DESIGN)/keepout.tcl
  set keepout_rects [repair_keepout_rects]
  set keepout_cells {}
  set keepout_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set keepout_before [$inst getName] [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    foreach rect $keepout_rects {
      lassign $rect x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        lappend keepout_cells [$inst getName]
        break
      }
    }
  }
  puts "repair keep-outs: [llength $keepout_rects] areas, [llength $keepout_cells] cells kept in them"
}

proc keepout_place {} {
  global keepout_rects keepout_cells keepout_before
  if {![llength $keepout_rects]} {
    detailed_placement
    return
  }
  set block [ord::get_db_block]
  set lifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $keepout_before $name] || [string match hold* $name]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set to [repair_keepout_lift {*}[$inst getLocation]]
    if {[llength $to]} {
      $inst setLocation {*}$to
      incr lifted
    }
  }
  set blockages {}
  foreach rect $keepout_rects {
    lappend blockages [odb::dbBlockage_create $block {*}$rect]
  }
  # A cell in a keep-out area that repair made wider may move, since held it would overlap its
  # neighbour (DPL-0033, R28).
  set held {}
  foreach name $keepout_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getWidth] == [dict get $keepout_before $name]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "repair keep-outs: $lifted new buffers taken out of the keep-out areas"
  detailed_placement -max_displacement {200 100}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
