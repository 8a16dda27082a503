source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

# The final layout is extracted once, with sign-off's rules and cut resistances, and every
# timing session reads the result.
read_db $build_dir/8_final.odb
extract_layout $build_dir/8_final.spef
