# BUFFERS ACROSS THE MACROS
# No layer below M5 runs east to west over a way macro, so a net between the two channels, or
# between a channel and the far side of a macro, goes round the macro row, below it or above it.
# Repair builds its buffer trees on straight Steiner trees and legalization then pushes a buffer
# that landed on a macro into the nearest channel, often the wrong one: in B0 a write data
# buffer of ways 2 and 3 (east channel) stood 51 um up the west channel, and the bit reached the
# macros 198 ps after it left the logic below them (R21, -86.4 ps at SS).
#
# Each buffer and inverter is judged by the length of its input and output wires, each pin
# reached from the cell's place, counted round the macros: a path between two points in the
# macro row's height with a macro between them goes to the row's lower or upper edge, whichever
# is shorter, and back. A cell whose detour adds 20 um or more to that length is moved to the
# point of a 2 um grid, clear of the macros, where the length is least, and legalized there.
# Clock buffers, held cells and tie cells stay.

proc detour_setup {block} {
  global detour_macros detour_low detour_high
  set detour_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend detour_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $detour_macros]} {
    stage_error "no macros found for the detour measure"
  }
  set detour_low [tcl::mathfunc::min {*}[lmap box $detour_macros {lindex $box 1}]]
  set detour_high [tcl::mathfunc::max {*}[lmap box $detour_macros {lindex $box 3}]]
}

# Length of a route between two points, round the macros.
proc detour_distance {x0 y0 x1 y1} {
  global detour_macros detour_low detour_high
  set dx [expr {abs($x1 - $x0)}]
  set plain [expr {$dx + abs($y1 - $y0)}]
  if {$y0 <= $detour_low || $y1 <= $detour_low || $y0 >= $detour_high || $y1 >= $detour_high} {
    return $plain
  }
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  foreach box $detour_macros {
    lassign $box mx0 my0 mx1 my1
    # A macro whose whole width lies between the two points blocks the straight run.
    if {$mx0 >= $left && $mx1 <= $right} {
      set below [expr {$y0 - $detour_low + $y1 - $detour_low}]
      set above [expr {$detour_high - $y0 + $detour_high - $y1}]
      return [expr {$dx + min($below, $above)}]
    }
  }
  return $plain
}

proc detour_inside_macro {x y margin} {
  global detour_macros
  foreach box $detour_macros {
    lassign $box mx0 my0 mx1 my1
    if {$x > $mx0 - $margin && $x < $mx1 + $margin && $y > $my0 - $margin && $y < $my1 + $margin} {
      return 1
    }
  }
  return 0
}

# The pins that a cell reaches: the driver of its input net and the loads of its output net.
proc detour_pins {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points $x $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return $points
}

proc detour_length {points x y} {
  set length 0
  foreach {px py} $points {
    set length [expr {$length + [detour_distance $x $y $px $py]}]
  }
  return $length
}

proc detour_plain {points x y} {
  set length 0
  foreach {px py} $points {
    set length [expr {$length + abs($px - $x) + abs($py - $y)}]
  }
  return $length
}

# Moves the buffers and inverters whose wires detour by 20 um or more; returns how many moved.
proc relocate_detoured_buffers {block} {
  detour_setup $block
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {20.0 * $dbu}]
  set step [expr {round(2.0 * $dbu)}]
  set die [$block getDieArea]
  set margin [expr {round(1.0 * $dbu)}]
  set grid {}
  for {set x [expr {[$die xMin] + $step}]} {$x < [$die xMax]} {incr x $step} {
    for {set y [expr {[$die yMin] + $step}]} {$y < [$die yMax]} {incr y $step} {
      if {![detour_inside_macro $x $y $margin]} {
        lappend grid $x $y
      }
    }
  }
  set moved 0
  set gained 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName]] || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set points [detour_pins $inst]
    if {![llength $points]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set now [detour_length $points $cx $cy]
    if {$now - [detour_plain $points $cx $cy] < $threshold} {
      continue
    }
    set best $now
    set best_x $cx
    set best_y $cy
    foreach {x y} $grid {
      set length [detour_length $points $x $y]
      if {$length < $best} {
        set best $length
        set best_x $x
        set best_y $y
      }
    }
    if {$now - $best < $threshold} {
      continue
    }
    $inst setLocation [expr {$best_x - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {$best_y - ([$box yMax] - [$box yMin]) / 2}]
    incr moved
    set gained [expr {$gained + ($now - $best) / double($dbu)}]
    puts [format "detour: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f) um, wires %.1f -> %.1f um" \
      [$inst getName] [$master getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [expr {$best_x / double($dbu)}] [expr {$best_y / double($dbu)}] \
      [expr {$now / double($dbu)}] [expr {$best / double($dbu)}]]
  }
  puts [format "detour: %d buffers and inverters moved, %.1f um of wire saved" $moved $gained]
  return $moved
}
