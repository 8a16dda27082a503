# The flow's setup asks for four threads, and the session keeps the count given to openroad.
set threads [thread_count]
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl
set_thread_count $threads

# B0's top reads the B0 tile's models.
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set handoff_dir $::env(VIEWS_DIR)
file mkdir $handoff_dir

# MODE CONSTRAINTS
# The SDC of a mode is written out as the session reads it on the extracted layout, so that the
# port budgets name their reference registers and the hand-off needs no script of ours.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  define_corners ss
  read_corner_liberty ss [corner_macro_libs ss]
  read_db $build_dir/8_final.odb
  set ::clock_tree_built 1
  read_routed_spef $build_dir/8_final.spef ss constraints/$design.$mode.sdc
  write_sdc -no_timestamp $handoff_dir/$design.$mode.sdc
  exit
}

# A session holds one corner, because with two loaded every view gets the slow corner's
# clock-to-output and the fast view hides hold misses at the top.
set corner $::env(CORNER)
define_corners $corner
read_corner_liberty $corner [corner_macro_libs $corner]
read_db $build_dir/8_final.odb

# NETLISTS
# The logic netlist leaves out every cell without a Liberty model (fill, taps and decaps). The
# physical one keeps them, with their supply pins.
if {$corner eq "ss"} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set physical {}
  foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq ""} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/$design.physical.v
  puts "netlists: [join $physical { }] left out of $design.v"
}

# The top hands off no timing model, and its session ends here.
if {$design ne "dedup_tile"} {
  exit
}

# VIEWS SDC
# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from a copy of the mode's SDC without it, and the session's constraints are checked.
proc drives_clock {line} {
  global clock_ports
  foreach port $clock_ports {
    if {[regexp {^\s*set_driving_cell\M} $line] && [regexp "\\m$port\\M" $line]} {
      return 1
    }
  }
  return 0
}

set sdc [open $func_sdc]
set kept {}
foreach line [split [read $sdc] \n] {
  if {![drives_clock $line]} {
    lappend kept $line
  }
}
close $sdc
set views_sdc $build_dir/$design.views.sdc
set sdc [open $views_sdc w]
puts -nonewline $sdc [join $kept \n]
close $sdc

set ::clock_tree_built 1
read_routed_spef $build_dir/8_final.spef $corner $views_sdc
write_sdc -no_timestamp $build_dir/$design.views_read.sdc
set sdc [open $build_dir/$design.views_read.sdc]
foreach line [split [read $sdc] \n] {
  if {[drives_clock $line]} {
    stage_error "the views SDC still drives a clock port: $line"
  }
}
close $sdc
file mkdir $build_dir/views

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
