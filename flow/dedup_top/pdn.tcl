source flow/dedup_top/setup.tcl

read_db $build_dir/3_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M9 straps are the top's supply pins. Mesh positions count from the die's south-west corner,
# so that A0 and B0 share them up to B0's north edge.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.0

# A VSS strap every 10.8 um from y = 6.48 um and a VDD strap 5.4 um above each. The spacing is
# that of the stacks on every tile strap, which keeps the drop along the 0.12 um straps small.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 \
  -offset [expr {6.48 - $core_y}] -starts_with GROUND

# The rows below the tiles lie under no mesh strap, so a narrow pair of their own feeds them.
# Without it pdngen adds repair straps 0.08 um apart, against the 1.0 um that the deck asks of long
# M8 edges. At 0.48 um, V6 and V7 get the same six rows of cuts.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 1.0 -pitch 50.0 -number_of_straps 1 \
  -offset [expr {1.32 - $core_y}] -starts_with GROUND

# Every bump site of the 50 um lattice lies on a strap of its own net: VDD at x = 5 + 10k um,
# VSS at x = 10k um.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 \
  -offset [expr {5.0 - $core_x}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# An M6 landing taller than 0.64 um breaks M6.W.2 and the outer V7 cuts of a full-width stack
# lose their M7 enclosure, so every stack from M5 to M8 is held to eight rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Neither macro grid has a halo. The rows already end 1.08 um from every macro, and a halo would
# strip the vias from the rail along the row boundary next to it.
# A stack drops from each M8 strap onto every tile strap of its net.
define_pdn_grid -name tiles -macro -cells dedup_tile
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# RECORD MACROS
# The band's straps cross each macro's M4 bars, and their offset keeps every strap pair at least
# 2 um from a record macro pin edge. Each record macro also gets a strap pair of its own, centred
# 2.4 um inside its outer edge (the edge without pins), and only that pair carries stacks to M8
# over the macro (below). A record macro's pins lie on its west edge in R0 and on its east edge
# when mirrored (MY).
set own_pair_inset 2.4
set record_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set west_pins {}
set east_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {[$inst getOrient] in {R0 MX}} {
      lappend west_pins [$inst getName]
    } else {
      lappend east_pins [$inst getName]
    }
  }
}
# The pair is a VSS strap and a VDD strap 0.192 um apart (centre to centre), as in the core grid.
foreach {grid instances centre} [list \
    records_west_pins $west_pins [expr {$record_width - $own_pair_inset}] \
    records_east_pins $east_pins $own_pair_inset] {
  if {$instances eq {}} {
    continue
  }
  define_pdn_grid -name $grid -macro -instances $instances
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {$centre - 0.096 - 0.06}] -number_of_straps 1 -starts_with GROUND
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
}

pdngen

# STACKS OVER THE RECORD MACROS
# Where a strap pair ran 0 to 0.6 um inside a record macro's outer edge, the M6 landings of its
# stacks to M8 left the router M6 spacing violations beside the edge (R28), and the signal wires
# that reach the pins of the mirrored macros on M6 met the landings of the band's pairs 2.7 um
# inside those pin edges (R32). Taking out every stack within 3.5 um of the edges starved the
# macros (R34: IR drop 4.36% and 5.96%). Over each record macro's rows, and half an M8 pitch beyond
# them, the stacks of the band's pairs within the macro or 1 um round it are therefore taken out;
# those straps stay joined to M8 by their stacks beyond the macros, and the macro's own pair,
# 6 um from its pin edge, carries its stacks.
set edge_clearance [expr {round(1.0 * $dbu)}]
set row_margin [expr {round(2.7 * $dbu)}]
set own_pair_halfwidth [expr {round(0.3 * $dbu)}]
set records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set own [expr {[$box xMax] - round($own_pair_inset * $dbu)}]
    } else {
      set own [expr {[$box xMin] + round($own_pair_inset * $dbu)}]
    }
    lappend records [list [expr {[$box xMin] - $edge_clearance}] [expr {[$box xMax] + $edge_clearance}] \
      [expr {[$box yMin] - $row_margin}] [expr {[$box yMax] + $row_margin}] $own]
  }
}
set removed {}
set kept 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      # A stack is its three vias and its landings on M6 and M7, which carry no strap.
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer ni {M5 M6 M7} || (![$sbox isVia] && $layer eq "M5")} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach record $records {
        lassign $record low_x high_x low_y high_y own
        if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
          if {abs($x - $own) <= $own_pair_halfwidth} {
            incr kept
          } else {
            lappend removed $sbox
          }
          break
        }
      }
    }
  }
}
foreach sbox $removed {
  odb::dbSBox_destroy $sbox
}
puts "record macros: [llength $removed] vias and landings of the band's M5 to M8 stacks taken out,\
  $kept of the macros' own pairs kept"
if {$kept == 0 && $records ne {}} {
  error "no stack of a record macro's own strap pair was found"
}
check_supply

finish_stage $build_dir/4_pdn.odb
