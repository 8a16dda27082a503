# LAYOUTS
# Pins on a sliding edge may move along it, and an empty edge must carry no pin in either
# revision.
set a0_file $::env(PINS_A0)
set b0_file $::env(PINS_B0)
set report_file $::env(PINS_REPORT)
set sliding_edges [expr {[info exists ::env(PINS_SLIDING)] ? $::env(PINS_SLIDING) : ""}]
set empty_edges [expr {[info exists ::env(PINS_EMPTY)] ? $::env(PINS_EMPTY) : ""}]

# Returns {edge layer x y shapes} of every signal pin, in um from the south-west corner.
proc read_pins {revision file} {
  global die dbu design
  if {![file readable $file]} {
    error "$revision layout $file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set design($revision) [$block getName]
  set dbu($revision) [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set die($revision) [list [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  lassign $die($revision) width height
  set pins {}
  foreach bterm [$block getBTerms] {
    # Supply pins are the grid's straps, which follow the outline, so they are not compared.
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [expr {[$shape xMin] - $x0}] [expr {[$shape yMin] - $y0}] \
          [expr {[$shape xMax] - $x0}] [expr {[$shape yMax] - $y0}]]
      }
    }
    set shapes [lsort $shapes]
    if {![llength $shapes]} {
      dict set pins [$bterm getName] [list none - 0 0 {}]
      continue
    }
    set x_low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set y_low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set x_high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set y_high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    if {$y_high == $height} {
      set edge north
    } elseif {$y_low == 0} {
      set edge south
    } elseif {$x_low == 0} {
      set edge west
    } elseif {$x_high == $width} {
      set edge east
    } else {
      set edge inside
    }
    lassign [lindex $shapes 0] layer
    set scale [expr {1.0 / $dbu($revision)}]
    dict set pins [$bterm getName] [list $edge $layer \
      [expr {($x_low + $x_high) / 2.0 * $scale}] [expr {($y_low + $y_high) / 2.0 * $scale}] $shapes]
  }
  odb::dbDatabase_destroy $db
  return $pins
}

set pins(a0) [read_pins A0 $a0_file]
set pins(b0) [read_pins B0 $b0_file]

# COMPARISON
set faults {}
if {$design(A0) ne $design(B0)} {
  lappend faults "the layouts hold different blocks ($design(A0) and $design(B0))"
}
if {$dbu(A0) != $dbu(B0)} {
  lappend faults "the layouts have different database units ($dbu(A0) and $dbu(B0) a micron)"
}
if {![dict size $pins(a0)]} {
  lappend faults "A0 has no signal pin"
}

# The sliding pins are those that A0 has on a sliding edge, and they must stay on it in B0.
set names [lsort -dictionary -unique [concat [dict keys $pins(a0)] [dict keys $pins(b0)]]]
set edge_counts {}
set kept 0
set identical 0
set differences {}
set sliding {}
foreach name $names {
  foreach revision {a0 b0} {
    if {![dict exists $pins($revision) $name]} {
      lappend differences [list $name "missing in [string toupper $revision]"]
    }
  }
  if {![dict exists $pins(a0) $name] || ![dict exists $pins(b0) $name]} {
    continue
  }
  lassign [dict get $pins(a0) $name] edge layer x y shapes
  lassign [dict get $pins(b0) $name] b0_edge b0_layer b0_x b0_y b0_shapes
  dict incr edge_counts $edge
  foreach revision {A0 B0} pin_edge [list $edge $b0_edge] {
    if {$pin_edge eq "none"} {
      lappend differences [list $name "has no shape in $revision"]
    } elseif {$pin_edge in $empty_edges} {
      lappend differences [list $name "lies on the $pin_edge edge in $revision, which must carry no pins"]
    }
  }
  if {$edge in $sliding_edges} {
    lappend sliding [list $name $edge $layer $x $y $b0_edge $b0_layer $b0_x $b0_y]
    if {$b0_edge ne $edge} {
      lappend differences [list $name "leaves the $edge edge in B0 ($b0_edge)"]
    }
    continue
  }
  incr kept
  if {$shapes eq $b0_shapes} {
    incr identical
  } else {
    lappend differences [list $name [format "differs: A0 %s (%.3f, %.3f) on the %s edge, B0 %s (%.3f, %.3f) on the %s edge" \
      $layer $x $y $edge $b0_layer $b0_x $b0_y $b0_edge]]
  }
}
foreach edge $sliding_edges {
  if {![dict exists $edge_counts $edge]} {
    lappend faults "A0 has no pin on the $edge edge, where the sliding pins should be"
  }
}
set faults [concat $faults [lmap difference $differences {join $difference " "}]]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]

# REPORT
set report [open $report_file w]
puts $report "Pin comparison of $design(A0), A0 against B0"
puts $report ""
foreach revision {A0 B0} file [list $a0_file $b0_file] {
  lassign $die($revision) width height
  puts $report [format "%s  %s, die %.3f x %.3f um" $revision $file \
    [expr {$width / double($dbu($revision))}] [expr {$height / double($dbu($revision))}]]
}
puts $report ""
puts $report "Signal pins in A0 by edge: [join [lmap {edge count} [lsort -stride 2 $edge_counts] {string cat "$edge $count"}] {, }]"
puts $report "Kept pins: $kept compared, $identical identical"
foreach edge $sliding_edges {
  puts $report "Sliding pins on the $edge edge: [llength $sliding], listed below, position along the edge not judged"
}
foreach edge $empty_edges {
  puts $report "Pins on the $edge edge, which must carry none: [expr {[dict exists $edge_counts $edge] ? [dict get $edge_counts $edge] : 0}]"
}
puts $report "Supply pins: not compared"
puts $report ""
puts $report "Result: $verdict"
if {[llength $faults]} {
  puts $report ""
  puts $report "Faults"
  foreach fault $faults {
    puts $report "  $fault"
  }
}
if {[llength $sliding]} {
  puts $report ""
  puts $report [format "%-16s %-6s %-5s %9s %9s    %-6s %-5s %9s %9s %9s" \
    Pin Edge Layer "A0 x" "A0 y" Edge Layer "B0 x" "B0 y" Shift]
  foreach entry $sliding {
    lassign $entry name edge layer x y b0_edge b0_layer b0_x b0_y
    set shift [expr {$edge in {north south} ? $b0_x - $x : $b0_y - $y}]
    puts $report [format "%-16s %-6s %-5s %9.3f %9.3f    %-6s %-5s %9.3f %9.3f %+9.3f" \
      $name $edge $layer $x $y $b0_edge $b0_layer $b0_x $b0_y $shift]
  }
}
close $report

puts "pin comparison $design(A0): $kept kept pins, $identical identical, [llength $sliding] sliding, [llength $faults] faults; report in $report_file"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
puts "PINS $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
