source flow/dedup_tile/setup.tcl

read_db $build_dir/5_place.odb
read_corner_libs SS $macro_libs

# The functional SDC leaves the clock port without a driving cell in this session, since
# write_timing_model would add its delay to every arc of the view.
set writing_timing_views 1
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
file mkdir $build_dir/abstract
write_timing_model -library_name dedup_tile_ss -cell_name dedup_tile $build_dir/abstract/dedup_tile_ss.lib
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/dedup_tile.lef

# OBSTRUCTIONS
# write_abstract_lef also obstructs the threshold-voltage implant layers. The top routes over
# the tile from M6 up and needs obstructions on M1 to M5 only, so the others are dropped.
set lef [open $build_dir/abstract/dedup_tile.lef]
set lines [split [read $lef] \n]
close $lef
set kept {}
set dropping 0
foreach line $lines {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set dropping [expr {![regexp {^M[1-5]$} $layer]}]
  } elseif {![regexp {^\s*RECT } $line]} {
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set lef [open $build_dir/abstract/dedup_tile.lef w]
puts -nonewline $lef [join $kept \n]
close $lef
