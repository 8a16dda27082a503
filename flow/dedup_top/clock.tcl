source flow/dedup_top/setup.tcl
source flow/lib/timing.tcl
source flow/dedup_top/clock_chains.tcl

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
set tree_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set repeat_distance 40.0

# TILE COLUMNS
# The tiles stand in a row along the south edge with their clock pins on their west edges, one
# tile pitch apart. Each tile and the band above it form a column of the tree.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dedup_tile"} {
    set pin [[$inst findITerm core_clk] getBBox]
    lappend tiles [list $inst [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]]
  }
}
set tiles [lsort -real -index 1 $tiles]
set tile_names [lmap entry $tiles {[lindex $entry 0] getName}]
set tile_top [expr {[[[lindex $tiles 0 0] getBBox] yMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band_y [expr {$tile_top + 2.0}]
set band_middle [expr {($tile_top + $core_top) / 2}]
set column_edges {}
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  lappend column_edges [expr {([[[lindex $left 0] getBBox] xMax] + [[[lindex $right 0] getBBox] xMin]) / 2.0 / $dbu}]
}

proc column_of {x} {
  global column_edges
  set column 0
  foreach edge $column_edges {
    if {$x > $edge} {
      incr column
    }
  }
  return $column
}

# PORT BUFFERS
proc port_point {port dx} {
  global block dbu
  set box [[$block findBTerm $port] getBBox]
  return [list [expr {[$box xMax] / double($dbu) + $dx}] [expr {[$box yMin] / double($dbu)}]]
}

set port_nets [dict create]
foreach port {core_clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  lassign [port_point $port 1.0] x y
  set buffered [place_clock_buffer clkbuf_port_$port $tree_buffer $net $x $y]
  move_loads $net $buffered [list [[$block findInst clkbuf_port_$port] findITerm A]]
  dict set port_nets $port $buffered
}

# A trial copies every clock gate down to its leaves first (GATE_CLONES=1, run R20); the flow
# does not.
set cloned_gates {}
if {[info exists ::env(GATE_CLONES)] && $::env(GATE_CLONES)} {
  source flow/dedup_top/gate_clones.tcl
}

# SINKS
# Every clock pin on core_clk is taken off the port net and sorted by column: clock gates, and
# everything else (registers and macro clock pins).
set gates [dict create]
set registers [dict create]
foreach iterm [[dict get $port_nets core_clk] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clkbuf_port_core_clk"} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  $iterm disconnect
  if {$master eq "dedup_tile"} {
    continue
  }
  set box [$inst getBBox]
  set column [column_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  if {[string match ICG* $master]} {
    dict lappend gates $column $iterm
  } else {
    dict lappend registers $column $iterm
  }
}

# TRUNK
# An H-tree from the west port: a trunk to the point midway between the middle tiles' taps, a
# branch to the middle of each pair, and one to each tap. The taps lie in the band 2 um west of
# each tile's clock pin, so that every arm below a branch point has the same length.
set tap_x [lmap entry $tiles {expr {[lindex $entry 1] - 2.0}}]
set root_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]
set root [clock_arm trunk [dict get $port_nets core_clk] [list [port_point core_clk 2.0] [list $root_x $band_y]]]
set taps {}
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set middle [expr {([lindex $tap_x $first] + [lindex $tap_x $second]) / 2}]
  set branch [clock_arm trunk_$side $root [list [list $root_x $band_y] [list $middle $band_y]]]
  foreach column $pair {
    lappend taps [clock_arm tap_$column $branch [list [list $middle $band_y] [list [lindex $tap_x $column] $band_y]]]
  }
}

# TILE ARMS
# Each tap drives the arm down the channel to its tile's clock pin, the same length for every
# tile, behind a chain that the balance steps lengthen where a tile pin comes early.
foreach entry $tiles tap $taps x $tap_x column {0 1 2 3} {
  lassign $entry inst pin_x pin_y
  set arm_input [start_chain tile_$column $tap $x [expr {$band_y - 0.27}] 0]
  set arm [clock_arm tile_$column $arm_input [list [list $x $band_y] [list $x $pin_y]]]
  [$inst findITerm core_clk] connect $arm
}

# COLUMN ARMS
# Each tap also drives an arm to the middle of its column in the band, where the column's chains
# start (see flow/dedup_top/clock_chains.tcl). The tree builder then clusters the sinks below them.
proc column_chains {column input x y gate_pins register_pins} {
  global tree_nets
  set column_net [start_chain column_$column $input $x $y]
  set register_net [start_chain registers_$column $column_net $x [expr {$y - 0.54}] 0]
  foreach iterm $register_pins {
    $iterm disconnect
    $iterm connect $register_net
  }
  lappend tree_nets $register_net
  if {[llength $gate_pins]} {
    set gate_net [start_chain gates_$column $column_net $x [expr {$y + 0.54}] 0]
    foreach iterm $gate_pins {
      $iterm disconnect
      $iterm connect $gate_net
    }
    lappend tree_nets $gate_net
  }
}

set tree_nets {}
foreach entry $tiles tap $taps x $tap_x column {0 1 2 3} {
  set box [[lindex $entry 0] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set arm [clock_arm column_$column $tap [list [list $x $band_y] [list $centre $band_middle]]]
  column_chains $column $arm $centre $band_middle \
    [expr {[dict exists $gates $column] ? [dict get $gates $column] : {}}] [dict get $registers $column]
}

# REGISTER CLOCK
# reg_clk serves the register block at the band's west end. Its chains start beside the block's
# registers, at their mean position.
set reg_net [dict get $port_nets reg_clk]
set x_sum 0.0
set y_sum 0.0
set reg_gates {}
set reg_registers {}
foreach iterm [$reg_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clkbuf_port_reg_clk"} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x_sum [expr {$x_sum + [$box xMin] / double($dbu)}]
  set y_sum [expr {$y_sum + [$box yMin] / double($dbu)}]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend reg_gates $iterm
  } else {
    lappend reg_registers $iterm
  }
}
set reg_count [expr {[llength $reg_gates] + [llength $reg_registers]}]
set reg_x [expr {$x_sum / $reg_count}]
set reg_y [expr {$y_sum / $reg_count}]
column_chains reg $reg_net $reg_x $reg_y $reg_gates $reg_registers
puts "register clock: [llength $reg_gates] clock gates and [llength $reg_registers] other sinks at ([format %.1f $reg_x], [format %.1f $reg_y])"

# GATED NETS
# The tree builder gives a net behind a clock gate a tree only where the net is listed.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && $net ni $cloned_gates} {
      lappend tree_nets $net
    }
  }
}

# TREES BELOW THE CHAINS
# Net names keep their escaped brackets, so they are passed as one plain string, not a list.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -root_buf $tree_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
detailed_placement
hold_tree 1

# BALANCE ON ESTIMATED WIRES
# The chains are set here on placement estimates and set again on the global route's wires in
# the route stage.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_max_transition -clock_path 60 [all_clocks]
estimate_parasitics -placement
proc estimate_again {} {
  detailed_placement
  estimate_parasitics -placement
}
balance_clock_chains {} estimate_again
balance_gates {} estimate_again
balance_clock_chains {} estimate_again
tune_tile_arms {} estimate_again

report_clock_skew -setup -digits 1
report_clock_arrivals core_clk {scan_en test_mode}
report_clock_arrivals reg_clk {scan_en test_mode}
puts "tile pins: [join [lmap name $tile_names {format %.1f [expr {[dict get [pins_mean [list $name/core_clk] core_clk] ss] * 1e12}]}] { }] ps at SS"
report_corner_slack

# REPAIR
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_checked_sdc $func_sdc
set_max_transition -clock_path 60 [all_clocks]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
