source flow/dedup_tile/setup.tcl

read_db $build_dir/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M5 straps run over the way macros and the channels alike, and are the tile's supply pins. The
# top lands a via stack on each of them every 5.4 um, alternating VDD and VSS. The offset keeps
# every strap pair at least 1.5 um from a macro pin edge.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.92

# CHANNEL ENDS
# Rows that end at a way macro's pin edge end 2.2 um from it, and the regular strap pair nearest
# that edge stands over the halo, outside the rows, so the first cells of each row drew their
# current up to 5.3 um along the M1 and M2 rails to the next pair. A branch buffer of the clock
# tree at such a row start dropped VSS by 1.0056% against 1.0% (R15). Wherever a row ends more
# than half a pitch from the nearest pair inside it, one more pair stands 0.1 um inside the row
# end. It ties the rails of the whole channel together there, and it is no supply pin: the top
# lands its stacks on the regular pitch only. Rows that end at the core's edge keep the regular
# grid, since the tile's signal pins stand there.
set channel_pairs {}
set core_box [[ord::get_db_block] getCoreArea]
set block_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[$core_box xMin] / double($block_dbu)}]
set strap_width 0.12
set pair_step [expr {$strap_width + 0.072}]
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  dict set row_ends [expr {[$box xMin] / double($block_dbu)}] 1
  dict set row_ends [expr {-[$box xMax] / double($block_dbu)}] 1
}
foreach end [dict keys $row_ends] {
  # A negative key is a row's east end.
  set x [expr {abs($end)}]
  if {abs($x - $core_x0) < 0.01 || abs($x - [$core_box xMax] / double($block_dbu)) < 0.01} {
    continue
  }
  set nearest 1e9
  for {set k 0} {$k < 40} {incr k} {
    set first [expr {$core_x0 + 3.92 + 5.4 * $k - $strap_width / 2}]
    set last [expr {$first + $pair_step + $strap_width}]
    if {$end >= 0 && $first >= $x} {
      set nearest [expr {min($nearest, $last - $x)}]
    } elseif {$end < 0 && $last <= $x} {
      set nearest [expr {min($nearest, $x - $first)}]
    }
  }
  if {$nearest <= 2.7 + $pair_step + $strap_width} {
    continue
  }
  set first [expr {$end >= 0 ? $x + 0.1 : $x - 0.1 - $pair_step - $strap_width}]
  lappend channel_pairs [expr {round(($first + $strap_width / 2) * 1000) / 1000.0}]
}
foreach centre [lsort -real $channel_pairs] {
  puts "pdn: channel-end strap pair at x = [format %.3f $centre] um"
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 5.4 \
    -offset [expr {$centre - $core_x0}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# WAY MACROS
# Their supply pins are M4 bars across the full width, so each strap above lands on them. The grid
# has no halo: the rows already end 2.16 um from the macros, and a halo would also strip the vias
# from the rail along the row boundary below the macro row.
define_pdn_grid -name ways -macro -cells fakeram_256x128
add_pdn_connect -grid ways -layers {M4 M5}

pdngen

# SUPPLY PINS
# The top's IR analysis draws a block's current at the centre of each of its pin shapes. A strap
# that is one shape would take a twentieth of the tile's current at its midpoint, up to 5.4 um
# from the nearest landing of its net, and count the strap's drop a second time. Each strap pin is
# therefore cut into pieces of 5.4 um. The cuts lie at y = 4.86 + 5.4k um, midway between the
# landings at 2.16 + 5.4k um, so that no stack of the top spans two pieces.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The channel-end pairs keep their wires and lose their pin shapes.
proc channel_strap {x0 x1} {
  global channel_pairs pair_step strap_width dbu
  foreach centre $channel_pairs {
    set first [expr {round(($centre - $strap_width / 2) * $dbu)}]
    set last [expr {round(($centre + $pair_step + $strap_width / 2) * $dbu)}]
    if {$x0 >= $first - 1 && $x1 <= $last + 1} {
      return 1
    }
  }
  return 0
}
set piece [expr {round(5.4 * $dbu)}]
set first_cut [expr {round(4.86 * $dbu)}]
foreach bterm [concat [[$block findNet VDD] getBTerms] [[$block findNet VSS] getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbBox_destroy $box
      if {[channel_strap $x0 $x1]} {
        continue
      }
      set cut [expr {$first_cut + max(0, ($y0 - $first_cut) / $piece + 1) * $piece}]
      set low $y0
      while {$low < $y1} {
        set high [expr {min($cut, $y1)}]
        odb::dbBox_create $bpin $layer $x0 $low $x1 $high
        set low $high
        incr cut $piece
      }
    }
  }
}

check_supply

finish_stage $build_dir/4_pdn.odb
