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
