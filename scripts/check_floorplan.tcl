set design $::env(DESIGN)
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "A0"}]
set outline_dir [expr {$outline eq "B0" ? "build/b0" : "build"}]
set build_dir $outline_dir/$design
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
} else {
  set db_file $build_dir/5_place.odb
}
read_db $db_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc report {check passed detail} {
  if {$passed} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr ::failures
  }
}

# TARGETS
# The keep-out is the halo around each macro in which no cell may sit. The tile's crossbar pins
# may slide in B0, and every other pin of both levels must stay clear of the strip that B0
# takes from the tile's north edge.
if {$design eq "dedup_tile"} {
  set utilization_target [expr {$outline eq "B0" ? 56.0 : 50.0}]
  set macro_masters {fakeram_256x128}
  set macro_orientations {MY R0 MY R0}
  set keep_out 2.16
  set top_layer M5
  set supply_layer M5
} else {
  set macro_masters {dedup_tile fakeregfile_64x64}
  set macro_orientations {MY R0 MY R0 MY R0 MY R0}
  set keep_out 1.08
  set top_layer M7
  set supply_layer M9
  set channel_limit 12.0
}

# UTILIZATION
# The netlist's instance area (cells and macros) over the core, as at the start of placement.
# B0's strip is the height that raises this utilization to 56%.
proc netlist_area {database netlist_file} {
  set master_area [dict create]
  set dbu [[$database getTech] getDbUnitsPerMicron]
  foreach library [$database getLibs] {
    foreach master [$library getMasters] {
      dict set master_area [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set area 0.0
  set netlist [open $netlist_file]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master] && [dict exists $master_area $master]} {
      set area [expr {$area + [dict get $master_area $master]}]
    }
  }
  close $netlist
  return $area
}

proc core_size {database} {
  set core [[[$database getChip] getBlock] getCoreArea]
  set dbu [[$database getTech] getDbUnitsPerMicron]
  return [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

if {$design eq "dedup_tile"} {
  set tile_db [ord::get_db]
} else {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $outline_dir/dedup_tile/5_place.odb
}
set tile_area [netlist_area $tile_db build/dedup_tile/2_scan.v]
lassign [core_size $tile_db] tile_core_width tile_core_height
set strip [expr {$outline eq "B0" ? 0.0 : $tile_core_height - $tile_area / 0.56 / $tile_core_width}]
if {$design eq "dedup_tile"} {
  set utilization [expr {100.0 * $tile_area / ($tile_core_width * $tile_core_height)}]
  report utilization [expr {abs($utilization - $utilization_target) <= 1.0}] \
    [format "%.2f%% of a %.2f x %.2f um core (target %.0f +- 1)" \
      $utilization $tile_core_width $tile_core_height $utilization_target]
}

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[lsearch $macro_masters [[$inst getMaster] getName]] >= 0} {
    lappend macros $inst
  }
}
set halo [expr {round($keep_out * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
report keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside the $keep_out um halo of [llength $macros] macros [lrange $intruders 0 4]"

# PIN SIDES
proc pin_edge {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc expected_side {name} {
  global design
  if {$design eq "dedup_tile"} {
    if {[regexp {^in_} $name]} { return {south {M3 M5}} }
    if {[regexp {^(desc|probe|res|ins)_} $name]} { return {north M5} }
    return {{west east} M4}
  }
  if {[regexp {^s[0-3]_axis_} $name]} { return {south {M3 M5}} }
  if {[regexp {^md_} $name]} { return {east {M4 M6}} }
  return {west {M4 M6}}
}

set band_bottom 0.0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "dedup_tile"} {
    set band_bottom [expr {max($band_bottom, [um [[$macro getBBox] yMax]])}]
  }
}

set edge_counts [dict create south 0 north 0 west 0 east 0 inside 0]
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set edge [pin_edge $box]
  set layer [[$box getTechLayer] getName]
  dict incr edge_counts $edge
  lassign [expected_side $name] sides layers
  if {[lsearch $sides $edge] < 0 || [lsearch $layers $layer] < 0} {
    lappend misplaced "$name on $edge $layer"
  }
  if {$design eq "dedup_tile" && $sides ne "north"
      && [um [$box yMax]] > [um [$die yMax]] - $strip} {
    lappend too_high $name
  }
  if {$design eq "dedup_top" && ($edge eq "west" || $edge eq "east")
      && ([um [$box yMin]] < $band_bottom || [um [$box yMax]] > [um [$die yMax]] - $strip)} {
    lappend too_high $name
  }
}
report pin-sides [expr {[llength $misplaced] == 0}] \
  "south [dict get $edge_counts south], north [dict get $edge_counts north], west [dict get $edge_counts west], east [dict get $edge_counts east] [lrange $misplaced 0 4]"
if {$design eq "dedup_tile"} {
  report b0-strip [expr {[llength $too_high] == 0}] \
    [format "%d non-crossbar pins inside the %.2f um strip that B0 removes %s" \
      [llength $too_high] $strip [lrange $too_high 0 4]]
} else {
  report b0-band [expr {[llength $too_high] == 0}] \
    [format "%d side pins outside the band that A0 and B0 share (%.2f to %.2f um) %s" \
      [llength $too_high] $band_bottom [expr {[um [$die yMax]] - $strip}] [lrange $too_high 0 4]]
}

# LANE PORTS
# At the top each lane port must lie straight below its tile's ingest pin, on the same layer.
if {$design eq "dedup_top"} {
  set offsets {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^s([0-3])_axis_(.*)$} [$bterm getName] -> lane field]} {
      continue
    }
    set tile [$block findInst u_tile$lane]
    set mterm [[$tile getMaster] findMTerm in_$field]
    set tile_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set tile_x [expr {[lindex [$tile getOrigin] 0] + ([$tile_box xMin] + [$tile_box xMax]) / 2}]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    incr checked
    if {$tile_x != $port_x || [$tile_box getTechLayer] ne [$port_box getTechLayer]} {
      lappend offsets [$bterm getName]
    }
  }
  report lane-ports [expr {[llength $offsets] == 0 && $checked == 4 * 307}] \
    "$checked lane ports, [llength $offsets] not straight below their tile pin [lrange $offsets 0 4]"
}

# MACRO ORIENTATION
# West to east: the way macros of the tile, or the record macro pairs over the four tiles.
set row {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "dedup_tile"} {
    lappend row [list [[$macro getBBox] xMin] [$macro getOrient]]
  }
}
set orientations {}
foreach entry [lsort -integer -index 0 $row] {
  lappend orientations [lindex $entry 1]
}
report orientation [expr {$orientations eq $macro_orientations}] \
  "west to east $orientations (target $macro_orientations)"

# CHANNELS
if {$design eq "dedup_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dedup_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set widths {}
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    lappend widths [format %.2f [um [expr {[lindex $tiles $i 0] - [lindex $tiles [expr {$i - 1}] 1]}]]]
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set names {}
  foreach tile $tiles {
    lappend names [lindex $tile 2]
  }
  report channels [expr {$widest <= $channel_limit && $names eq {u_tile0 u_tile1 u_tile2 u_tile3}}] \
    "tiles $names west to east, channels $widths um (limit $channel_limit)"
}

# CHAINS
# One line a chain: scan_in[k], the chain's cells (at the top, tile instances first), scan_out[k].
# The database escapes bus brackets in instance names and the chain file does not.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ {}} [$inst getName]] 0
  }
}
set lengths {}
set strangers {}
# B0 is laid out from the A0 scan netlists, so its chains are A0's.
set chains [open build/$design/2_scan.chains]
while {[gets $chains line] >= 0} {
  set length 0
  foreach name [lrange $line 1 end-1] {
    if {[regexp {^u_tile[0-3]$} $name]} {
      continue
    }
    if {![dict exists $flops $name]} {
      lappend strangers $name
      continue
    }
    dict incr flops $name
    incr length
  }
  lappend lengths $length
}
close $chains
set unchained {}
set repeated {}
dict for {name count} $flops {
  if {$count == 0} { lappend unchained $name }
  if {$count > 1} { lappend repeated $name }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report chains [expr {[llength $lengths] == 8 && $spread <= 1 && [llength $unchained] == 0
                     && [llength $repeated] == 0 && [llength $strangers] == 0}] \
  "[llength $lengths] chains of $lengths flops, [llength $unchained] flops off every chain, [llength $repeated] on several, [llength $strangers] unknown names [lrange [concat $unchained $repeated $strangers] 0 4]"

# ROUTING LAYERS
# Signal pins stay at or below the top routing layer, supply pins on the supply layer.
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set strays {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {($supply && [$layer getName] ne $supply_layer)
          || (!$supply && [$layer getRoutingLevel] > $top_level)} {
        lappend strays "[$bterm getName] [$layer getName]"
      }
    }
  }
}
report routing-layers [expr {$max_layer eq $top_layer && [llength $strays] == 0}] \
  "max routing layer $max_layer (target $top_layer), [llength $strays] pins off their layers [lrange $strays 0 4]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $db_file"
  exit 1
}
puts "check_floorplan: every check passed on $db_file"
