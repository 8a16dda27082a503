source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

# A session holds one corner, because with two loaded every view gets the slow corner's
# clock-to-output and the fast view hides hold misses at the top.
set corner $::env(CORNER)
define_corners $corner
read_corner_liberty $corner $macro_libs
read_db $build_dir/8_final.odb

# The SDC leaves the clock port without a driving cell in this session, because
# write_timing_model would count its delay into every arc of the view.
set writing_timing_views 1
set ::clock_tree_built 1
read_checked_sdc $func_sdc
file mkdir $build_dir/views

# PARASITICS
extract_routed $build_dir/8_final_$corner.spef $corner

# CLOCK LATENCY
# The top clocks the tile's pin early by the tile's own mean register arrival, which is written
# beside the model of each corner.
set arrival [open $build_dir/views/${design}_$corner.arrival w]
puts $arrival [format %.1f [mean_clock_arrival core_clk]]
close $arrival

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib

# ABSTRACT
# The abstract does not depend on the corner and is written in the slow session. write_abstract_lef
# also obstructs the threshold-voltage implant layers. The top routes over the block from M6 up
# and needs obstructions on M1 to M5 only, so the others are dropped.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  set lef [open $build_dir/views/$design.lef]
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
  set lef [open $build_dir/views/$design.lef w]
  puts -nonewline $lef [join $kept \n]
  close $lef
}
