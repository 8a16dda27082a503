source flow/dedup_tile/setup.tcl

read_db $build_dir/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M5 straps run over the way macros and the channels alike, and are the tile's supply pins.
# The offset keeps every strap pair at least 1.5 um from a macro pin edge.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.92
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# WAY MACROS
# Their supply pins are M4 bars across the full width, so each strap above lands on them.
define_pdn_grid -name ways -macro -cells fakeram_256x128 -halo 2.16
add_pdn_connect -grid ways -layers {M4 M5}

pdngen
check_supply

finish_stage $build_dir/4_pdn.odb
