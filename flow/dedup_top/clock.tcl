source flow/dedup_top/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner [corner_macro_libs $corner]
}
read_db $build_dir/5_place.odb
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set_max_transition -clock_path 60 [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCKS
# The tree builder would put the tiles and the record macros on a branch of their own. All of
# them are taken off the clock nets here. The record macros are fed from the register tree once
# it is built, and the tiles from a branch of their own that runs ahead of the registers.
set record_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend record_clocks $iterm
      $iterm disconnect
    }
  } elseif {$master eq "dedup_tile"} {
    set iterm [$inst findITerm core_clk]
    lappend tile_clocks $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc port_point {port dx} {
  global block dbu
  set box [[$block findBTerm $port] getBBox]
  return [list [expr {[$box xMax] / double($dbu) + $dx}] [expr {[$box yMin] / double($dbu)}]]
}

# PORT BUFFERS
# insert_buffer appends a number to the names that it is given, so the new buffers are found
# from the nets instead.
proc driven_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set port_nets [dict create]
foreach port {core_clk reg_clk} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port -location [port_point $port 1.0] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
  dict set port_nets $port [driven_net [[$block findBTerm $port] getNet]]
}

# RECORD MACRO CLOCKS
# Each record macro gets a copy of the leaf buffer nearest its clock pin, fed from the same net.
set leaves {}
set nets [list [dict get $port_nets core_clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend nets $output
    foreach load [$output getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
foreach iterm $record_clocks {
  set pin [$iterm getBBox]
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set source [[$nearest findITerm A] getNet]
  $iterm connect $source
  set record [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  set suffix [string map {. _ / _} $record]_$pin_name
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -net [$source getName] \
    -load_pins [list $record/$pin_name] \
    -location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]] \
    -buffer_name clkbuf_record_$suffix -net_name clknet_record_$suffix
}

# TILE BRANCH
# The tiles' clock pins lie on their west edges, one tile pitch apart. A two-level tree of equal
# arms reaches them: a trunk in the band above the middle tiles, a branch above each pair and a
# leaf down the channel beside each pin. Every arm is repeated at most 40 um apart, so that its
# delay follows the corners as the buffered register trees do. A first tree with single buffers
# on wires of up to 190 um came 120 ps later with global-route wires than with estimated ones,
# and missed hold at most tile inputs.
proc clock_arm {name input points} {
  global block dbu
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set stops {}
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / 40.0)))}]
    for {set step 1} {$step <= $count} {incr step} {
      lappend stops [list [expr {$x0 + ($x1 - $x0) * $step / double($count)}] \
        [expr {$y0 + ($y1 - $y0) * $step / double($count)}]]
    }
    set x0 $x1
    set y0 $y1
  }
  set net $input
  set index 0
  foreach stop $stops {
    lassign $stop x y
    set inst [odb::dbInst_create $block $master clkbuf_${name}_$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_${name}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  return $net
}

set tile_pins {}
foreach iterm $tile_clocks {
  set box [$iterm getBBox]
  lappend tile_pins [list [$iterm getInst] $iterm [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}
set tile_pins [lsort -real -index 2 $tile_pins]
set pin_x {}
foreach entry $tile_pins {
  lappend pin_x [lindex $entry 2]
}
set band_y [expr {[[[lindex $tile_pins 0 0] getBBox] yMax] / double($dbu) + 2.0}]
set trunk_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2 - 1.0}]
set trunk [clock_arm tiles [dict get $port_nets core_clk] \
  [list [port_point core_clk 2.0] [list $trunk_x $band_y]]]
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set middle [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2 - 1.0}]
  set branch [clock_arm tiles_$side $trunk [list [list $trunk_x $band_y] [list $middle $band_y]]]
  foreach index $pair {
    lassign [lindex $tile_pins $index] tile iterm x y
    set leaf [clock_arm [$tile getName] $branch \
      [list [list $middle $band_y] [list [expr {$x - 2.0}] $band_y] [list [expr {$x - 2.0}] $y]]]
    $iterm connect $leaf
  }
}
detailed_placement

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_max_transition -clock_path 60 [all_clocks]
estimate_parasitics -placement

# TILE LATENCY
# A tile's registers are clocked later than its pin by the tile's own mean arrival, so the top's
# registers must be clocked later than the tile pins by the same amount for the tiles' port
# budgets to hold. Each register tree is delayed behind its port buffer by a chain of buffers
# until its mean arrival reaches that point, as near as one buffer allows at both corners.
proc pin_arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]
}

proc clock_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means $corner]
}

clock_mean core_clk ss
set targets [dict create]
foreach corner {ss ff} {
  set arrival [open $tile_views/dedup_tile_$corner.arrival]
  set tile_latency [expr {[string trim [read $arrival]] * 1e-12}]
  close $arrival
  set tile_arrivals {}
  foreach entry $tile_pins {
    lappend tile_arrivals [pin_arrival [[lindex $entry 0] getName]/core_clk core_clk $corner]
  }
  set target [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals] + $tile_latency}]
  dict set targets $corner $target
  puts [format "%s: tile pins at %s ps, tile latency %.1f ps, register target %.1f ps" $corner \
    [join [lmap value $tile_arrivals {format %.1f [expr {$value * 1e12}]}] " "] \
    [expr {$tile_latency * 1e12}] [expr {$target * 1e12}]]
}

# The chain stops where the misses at SS and FF balance.
proc target_error {clock} {
  global targets
  set error 0
  foreach corner {ss ff} {
    set error [expr {$error + [clock_mean $clock $corner] - [dict get $targets $corner]}]
  }
  return $error
}

foreach port {core_clk reg_clk} {
  set net [dict get $port_nets $port]
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clkbuf_tiles* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  set stage 0
  while {[target_error $port] < -2e-12 && $stage < 40} {
    set pins [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $pins \
      -location [port_point $port [expr {3.0 + $stage}]] \
      -buffer_name clkbuf_delay_${port}_$stage -net_name clknet_delay_${port}_$stage
    # The chain grows toward the port, so the next buffer goes ahead of this one.
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set loads [list [[$iterm getInst] findITerm A]]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    incr stage
  }
  puts [format "%s: %d delay buffers, mean arrival %.1f ps at SS, %.1f ps at FF" $port $stage \
    [expr {[clock_mean $port ss] * 1e12}] [expr {[clock_mean $port ff] * 1e12}]]
}

report_clock_skew -setup -digits 1
report_clock_arrivals core_clk {scan_en test_mode}
report_clock_arrivals reg_clk {scan_en test_mode}
report_corner_slack

# REPAIR
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_checked_sdc $func_sdc
set_max_transition -clock_path 60 [all_clocks]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# CHECKS
global_connect
check_legal
check_macros
check_supply
check_constrained

report_clock_arrivals core_clk {scan_en test_mode}
report_clock_arrivals reg_clk {scan_en test_mode}
report_corner_slack
report_placed $build_dir/reports/cts
finish_stage $build_dir/6_1_cts.odb
