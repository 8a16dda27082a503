# EDGE PINS
# Offsets are in um from the die's south-west corner and move up to the layer's next track.
proc track_at {layer offset} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {int(ceil((round($offset * $dbu) - $origin) / double($step)))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc place_edge_pin {name edge layer offset} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.192
  set position [track_at $layer $offset]
  switch $edge {
    south { set location [list $position [expr {$length / 2}]] }
    north { set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]] }
    west  { set location [list [expr {$length / 2}] $position] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position] }
  }
  if {$edge eq "south" || $edge eq "north"} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Places a list of ports along one edge at a fixed pitch, alternating over the given layers.
proc place_pin_row {names edge layers start pitch} {
  set offset $start
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [lindex $layers [expr {$index % [llength $layers]}]] $offset
    set offset [expr {$offset + $pitch}]
    incr index
  }
  return $offset
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
