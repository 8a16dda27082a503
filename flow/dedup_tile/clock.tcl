source flow/dedup_tile/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
read_corner_liberty ss $macro_libs
read_corner_liberty ff $macro_libs
read_db $build_dir/5_place.odb
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The tree is routed on M4 and M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5

# The kit's clock-slew limit, held at the slow corner while the tree is built and repaired.
set_max_transition -clock_path 60 [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILE REGIONS
# No horizontal layer crosses the way macros, so a clock net with registers in both macro
# channels detours around the middle pair, and the tree builder does not see it (a queue entry's
# leaf net came out at 55 fF with a 640 ps edge). The registers are therefore grouped by the part
# of the tile that holds them: the west channel, the east channel, the rows above the macros and
# the logic below them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macro_boxes]
set split [expr {([[lindex $macro_boxes 1] xMax] + [[lindex $macro_boxes 2] xMin]) / 2}]
set band_low [[lindex $macro_boxes 0] yMin]
set band_high [[lindex $macro_boxes 0] yMax]

proc tile_region {inst} {
  global split band_low band_high
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $band_high} {
    return north
  } elseif {$y < $band_low} {
    return south
  } elseif {$x < $split} {
    return west
  }
  return east
}

# CLOCK GATES
# Each clock gate is copied once for every region that holds its registers, and each copy sits at
# the centre of its own registers.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set parts [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend parts [tile_region [$iterm getInst]] $iterm
    }
  }

  set master [$gate getMaster]
  set copy $gate
  dict for {region sinks} $parts {
    if {$copy eq ""} {
      set copy [odb::dbInst_create $block $master [$gate getName]_$region]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_$region]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
    }
    set x 0
    set y 0
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
      [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    set copy ""
  }
}

# ENABLES ACROSS THE MIDDLE MACROS
# A gate with copies in both channels and none above the macros gets one buffer at each
# channel's mouth on its enable. Repair's buffering does not see the macros, and in B0 it fed both
# copies of a queue entry's gate from the east channel, across the middle pair (R18: 58 global
# route edges without a track). The buffers are held, so that setup repair keeps them.
set mouth_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set channel_x [dict create \
  west [expr {([[lindex $macro_boxes 0] xMax] + [[lindex $macro_boxes 1] xMin]) / 2}] \
  east [expr {([[lindex $macro_boxes 2] xMax] + [[lindex $macro_boxes 3] xMin]) / 2}]]
set enables [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      dict set enables [$net getName] $net
    }
  }
}
set mouths 0
dict for {name net} $enables {
  set sides [dict create]
  set elsewhere 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set region [tile_region [$iterm getInst]]
    if {$region in {west east}} {
      dict lappend sides $region $iterm
    } elseif {$region eq "north"} {
      set elsewhere 1
    }
  }
  set driver [$net getFirstOutput]
  if {$elsewhere || [dict size $sides] < 2 || $driver eq "NULL"} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  if {[$driver_box yMin] > $band_high} {
    set mouth_y [expr {$band_high + round(2.0 * $dbu)}]
  } else {
    set mouth_y [expr {$band_low - round(2.0 * $dbu) - [$mouth_master getHeight]}]
  }
  dict for {side sinks} $sides {
    set buffer [odb::dbInst_create $block $mouth_master enable_mouth_${side}_$mouths]
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block enable_branch_${side}_$mouths]
    [$buffer findITerm Y] connect $branch
    foreach sink $sinks {
      $sink disconnect
      $sink connect $branch
    }
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setLocation [expr {[dict get $channel_x $side] - [$mouth_master getWidth] / 2}] $mouth_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  puts "enable $name: [dict size $sides] channels fed from their mouths"
  incr mouths
}
puts "enable nets fed at the channel mouths: $mouths"

# UNGATED REGISTERS
# Registers that no gate drives are split the same way, behind one buffer for each region at the
# centre of its registers, so that the tree builder clusters them region by region. On one tree
# a leaf of six north registers hung on a buffer in the east channel (R11: 67.8 ps of clock slew
# at TT and a port register 67.4 ps after the mean at SS).
set clock_net [[$block findBTerm core_clk] getNet]
set parts [dict create]
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [$master getName]]} {
    dict lappend parts [tile_region [$iterm getInst]] $iterm
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {region sinks} $parts {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_region_$region]
  [$buffer findITerm A] connect $clock_net
  set net [odb::dbNet_create $block clknet_region_$region]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    $sink disconnect
    $sink connect $net
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  puts "region $region: [llength $sinks] ungated registers"
}
detailed_placement

# WAY MACRO CLOCKS
# The tree builder would give the way macros a branch of their own, which reaches them well
# before the registers. A macro clocked straight from core_clk is taken off the net here and fed
# from the register tree once it is built. A macro behind its own clock gate stays there, since
# the gate is a sink of the register tree like any other. Fed from a leaf copy instead, the gate
# clocked its macro 290 ps after the registers that take its read data (run R11).
set way_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend way_clocks $iterm
    $iterm disconnect
  }
}

# TREE
# With two corners loaded the tree builder takes its dummy loads from the fast libraries and then
# fails to find their cells among the masters (CTS-0118), so it balances without them. The root
# nets get no double spacing, which the global router would otherwise drop one net at a time in
# the crowded channel.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# DELAY BUFFERS
# The tree builder balances the gated branches with chains of its root buffer (BUFx12f) and
# stacks each chain in one column beside its branch point. In R13, 22 of them within 7 um of the
# east channel drew the tile's worst IR drop (VSS 1.20% at delaybuf_14_core_clk), where the
# layout without those chains read 0.88%. Each delay buffer is therefore moved to the nearest
# spot clear of the macros where no other delay buffer stands within one M5 strap pitch across
# and 2.7 um (ten rows) along the straps, before legalization.
set strap_pitch [expr {round(5.4 * $dbu)}]
set macro_halo [expr {round(1.0 * $dbu)}]
set die [$block getDieArea]
set offsets {}
set row_spacing [expr {round(2.7 * $dbu)}]
foreach dx {0 1 -1 2 -2 3 -3} {
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] [expr {$dx * $strap_pitch}] [expr {$dy * $row_spacing}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]
proc free_spot {inst x0 y0} {
  global offsets spread macro_boxes macro_halo die strap_pitch row_spacing
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach offset $offsets {
    lassign $offset cost dx dy
    set x [expr {$x0 + $dx}]
    set y [expr {$y0 + $dy}]
    set clear [expr {$x >= [$die xMin] && $y >= [$die yMin]
      && $x + $width <= [$die xMax] && $y + $height <= [$die yMax]}]
    foreach box $macro_boxes {
      if {$x + $width > [$box xMin] - $macro_halo && $x < [$box xMax] + $macro_halo
          && $y + $height > [$box yMin] - $macro_halo && $y < [$box yMax] + $macro_halo} {
        set clear 0
      }
    }
    foreach other $spread {
      lassign $other ox oy
      if {abs($x - $ox) < $strap_pitch && abs($y - $oy) < $row_spacing} {
        set clear 0
      }
    }
    if {$clear} {
      return [list $x $y]
    }
  }
  puts "delay buffer [$inst getName] found no free spot and stays"
  return [list $x0 $y0]
}

# Each chain is walked from its first buffer, and every buffer goes to the free spot nearest the
# one before it, so that the chain's wires stay short.
set spread {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  while {$inst ne ""} {
    lassign [free_spot $inst $x $y] x y
    $inst setLocation $x $y
    lappend spread [list $x $y]
    set next ""
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [string match delaybuf_* [[$load getInst] getName]]} {
        set next [$load getInst]
      }
    }
    set inst $next
  }
}
puts "delay buffers: [llength $spread] spread"

# A strong buffer beside the clock pin takes the wire to the root off the port's own driver.
set port [[$block findBTerm core_clk] getBBox]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net core_clk \
  -location [list [expr {[$port xMax] / double($dbu) + 1.0}] [expr {[$port yMin] / double($dbu)}]] \
  -buffer_name clkbuf_port -net_name clknet_port

# Leaf buffers of the ungated tree are the buffers below core_clk, before any clock gate, that
# drive register clock pins.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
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

# Each macro gets a copy of the leaf buffer nearest its clock pin, fed from the same net, so that
# it is clocked with the registers around it.
foreach iterm $way_clocks {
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
  set way [[$iterm getInst] getName]
  set location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -net [$source getName] \
    -load_pins [list $way/[[$iterm getMTerm] getName]] -location $location \
    -buffer_name clkbuf_way_[string map {. _} $way] -net_name clknet_way_[string map {. _} $way]
}

# A macro behind its own clock gate hangs on the gate's output, an ICGx1, whose edge at the
# macro's 25 fF clock pin reached 188 to 218 ps at SS. A clock buffer beside the pin takes the
# load.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin [$iterm getBBox]
  set way [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [[$iterm getNet] getName] \
    -load_pins [list [$inst getName]/clk] \
    -location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]] \
    -buffer_name clkbuf_macro_$way -net_name clknet_macro_$way
  # Repair removes a buffer that drives a single pin, so this one is held, and global_connect
  # leaves a held instance alone, so its supplies are joined here.
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setDoNotTouch 1
}
detailed_placement

# TIMING AFTER THE TREE
# The port budgets follow the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_max_transition -clock_path 60 [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_arrivals core_clk scan_en
report_corner_slack

# REPAIR
# Case analysis on scan_en hides its net from repair_design, which then leaves the enable's slew
# over the limit at every gate copy, so it is lifted for this step.
unset_case_analysis [get_ports $test_ports]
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

report_clock_arrivals core_clk scan_en
report_corner_slack
report_placed $build_dir/reports/cts
finish_stage $build_dir/6_1_cts.odb
