# RECEIVERS ABOVE THEIR TILE
# The plan puts every receiving register of the crossbars above its own tile: the slots, probe
# register and insert hop register of slice j above tile j, the result register of lane i above
# tile i (plan, Probe crossbar, Result crossbar, Insert router), and lane i's record read data
# register above the lane (plan, Record queue and arbiter). Only the launch registers were
# held there, and global placement pulled the receivers and the selects in front of them toward
# the middle of the die, where the four tiles' inputs meet. A hop from tile 3 into lane 3 then ran
# west to lane 3's result select at x = 232.7 um and back east to its register, about 160 um
# more than the straight run (R24: -228.4 ps at SS), and a slice's probe select stood 120 um from
# its probe registers (-211.8 ps).
#
# A trial (COLUMN_FENCES=1, flow/dedup_top/place.tcl; run R26, not used) fences each column's
# receivers, with the cells whose every load lies among them or their fan-in (the selects, the
# slot arbitration, the clock gate enables), into the band's lower rows above the tile, clear of
# the launch registers' rows, for global placement only. The cells that also feed another
# column, such as the buffers of a launch register's bus, stay free.

# Column of a receiving register or clock gate, or nothing. Names may carry escaped brackets.
proc receiver_column {name} {
  if {[regexp {^u_slice([0-3])\.} $name -> column]} {
    return $column
  }
  if {[regexp {^u_lane([0-3])\.(?:result_(?:pba|hit|seq|valid)|u_result\.)} $name -> column]} {
    return $column
  }
  foreach {bus width} {probe_fp 62 probe_lane 2 probe_seq 2 ins_fp 62 ins_pba 48 read_data 128} {
    if {[regexp [format {^%s\\?\[(\d+)\\?\]} $bus] $name -> bit]} {
      return [expr {$bit / $width}]
    }
  }
  return ""
}

proc column_is_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]
}

# The cells of a column: its receivers, and the combinational cells in their fan-in whose every
# load is a cell of the column, found in as many passes as the fan-in is deep.
proc column_cells {receivers} {
  set cells [dict create]
  set frontier {}
  foreach inst $receivers {
    dict set cells [$inst getName] $inst
    lappend frontier $inst
  }
  set candidates [dict create]
  while {[llength $frontier]} {
    set inst [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $candidates $name] || [dict exists $cells $name] || [[$source getMaster] isBlock]
          || [column_is_sequential $source] || [$source getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
      }
      dict set candidates $name $source
      lappend frontier $source
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
      if {[dict exists $cells $name]} {
        continue
      }
      set inside 1
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $cells [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
      }
      if {$inside && $loads} {
        dict set cells $name $inst
        set changed 1
      }
    }
  }
  return $cells
}

# Fences each column's cells into a box over its tile, from the given height above the tile's
# north edge, as tall as the cells need at the given density, in whole rows.
proc fence_columns {above density} {
  global block dbu
  set receivers [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || ![column_is_sequential $inst]} {
      continue
    }
    set column [receiver_column [$inst getName]]
    if {$column ne ""} {
      dict lappend receivers $column $inst
    }
  }
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  foreach column {0 1 2 3} {
    if {![dict exists $receivers $column]} {
      stage_error "column fences: no receivers found for tile $column"
    }
    set cells [column_cells [dict get $receivers $column]]
    set area 0
    dict for {name inst} $cells {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set tile [[$block findInst u_tile$column] getBBox]
    set x0 [expr {[$tile xMin] + round(2.16 * $dbu)}]
    set x1 [expr {[$tile xMax] - round(2.16 * $dbu)}]
    set y0 [expr {[$tile yMax] + round($above * $dbu)}]
    set rows [expr {int(ceil($area / $density / ($x1 - $x0) / $row_height))}]
    set y1 [expr {$y0 + max($rows, 20) * $row_height}]
    set region [odb::dbRegion_create $block column_$column]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region column_$column]
    dict for {name inst} $cells {
      $group addInst $inst
    }
    puts [format "column %d: %d receivers and %d cells in their fan-in, %.1f um2, fenced to (%.2f %.2f) (%.2f %.2f)" \
      $column [llength [dict get $receivers $column]] \
      [expr {[dict size $cells] - [llength [dict get $receivers $column]]}] \
      [expr {$area / double($dbu) / $dbu}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# The fences hold through global placement only: repair buffers and the legalizer are free.
proc remove_column_fences {} {
  global block
  foreach group [$block getGroups] {
    if {[string match column_* [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match column_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
}
