source flow/dedup_top/setup.tcl

read_db $build_dir/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M8 and M9 mesh covers the whole die and its M9 straps are the top's supply pins. Under
# it, M5 straps serve the rows of the band, channels and strip, and pdngen cuts them at the
# tiles. The M5 offset keeps every strap pair at least 2 um from a record macro pin edge.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays in the M5 to M8 stack and between M8 and M9 break the cut spacing
# rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Stacked vias drop from each M8 strap onto the tile's M5 straps of the same net.
define_pdn_grid -name tiles -macro -cells dedup_tile -halo 1.08
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078

# RECORD MACROS
define_pdn_grid -name records -macro -cells fakeregfile_64x64 -halo 1.08
add_pdn_connect -grid records -layers {M4 M5}

pdngen
check_supply

finish_stage $build_dir/4_pdn.odb
