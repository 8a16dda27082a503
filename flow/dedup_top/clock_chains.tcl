# CLOCK BUFFERS BY NAME
# Every buffer of the designed tree is placed by name, and the delay chains that balance it are
# found again by name in later stages: clkbuf_chain_NAME_0, _1, ... in order from the input.
proc place_clock_buffer {name master_name input x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # Supplies are joined here, since global_connect leaves held instances alone.
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  if {[info exists ::tree_held] && $::tree_held} {
    $inst setDoNotTouch 1
    $output setDoNotTouch 1
  }
  return $output
}

# HOLD
# Repair must not size, remove or buffer the designed tree: its setup repair took the first
# buffer of every column chain out as redundant. The tree's buffers and nets are therefore held
# (dont_touch) once the tree builder has run below them, and only the balance steps change them.
proc hold_tree {held} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(port|trunk|tap|tile|column|chain|macro)_} [$inst getName]]} {
      $inst setDoNotTouch $held
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          [$iterm getNet] setDoNotTouch $held
        }
      }
    }
  }
  set ::tree_held $held
}

# A repeated arm along a list of points, a buffer at most repeat_distance apart and one at the end.
proc clock_arm {name input points} {
  global tree_buffer repeat_distance
  set net $input
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $repeat_distance)))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
      set net [place_clock_buffer clkbuf_${name}_$index $tree_buffer $net $x $y]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Moves every load of a net, other than the pins given, onto another net.
proc move_loads {from to {keep {}}} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $keep} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

proc chain_buffers {name} {
  global block
  set found {}
  for {set index 0} {[set inst [$block findInst clkbuf_chain_${name}_$index]] ne "NULL"} {incr index} {
    lappend found $inst
  }
  return $found
}

# A chain starts as one buffer after a net. It takes over the net's loads unless told not to.
proc start_chain {name net x y {take_loads 1}} {
  global delay_buffer
  set loads {}
  if {$take_loads} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set output [place_clock_buffer clkbuf_chain_${name}_0 $delay_buffer $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc chain_output {name} {
  return [[[lindex [chain_buffers $name] end] findITerm Y] getNet]
}

# A buffer is added at the end of the chain, beside its last one, or the last one is taken out.
proc lengthen_chain {name} {
  global delay_buffer dbu block
  set last [lindex [chain_buffers $name] end]
  set input [[$last findITerm Y] getNet]
  lassign [$last getLocation] x y
  set index [llength [chain_buffers $name]]
  set output [place_clock_buffer clkbuf_chain_${name}_$index $delay_buffer $input \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]]
  move_loads $input $output [list [[$block findInst clkbuf_chain_${name}_$index] findITerm A]]
}

proc shorten_chain {name} {
  global block
  set buffers [chain_buffers $name]
  if {[llength $buffers] < 2} {
    return 0
  }
  set last [lindex $buffers end]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  odb::dbInst_destroy $last
  move_loads $output $input
  odb::dbNet_destroy $output
  return 1
}

# CLOCK SINKS BELOW A NET
# Register and macro clock pins reached through buffers, and with gates also through clock gates.
proc sinks_below {net {through_gates 1}} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|HB)} $name] || ($through_gates && [string match ICG* $name])} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {![string match ICG* $name]} {
        lappend found [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# ARRIVALS
# The mean latency of a list of clock pins at each corner, midway between early and late.
proc pins_mean {pins clock} {
  # Arrivals are read from the timing graph, which a slack query brings up to date.
  sta::worst_slack_cmd max
  set totals [dict create]
  set counts [dict create]
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals $clock]} {
      continue
    }
    dict for {corner time} [dict get $arrivals $clock] {
      if {![dict exists $totals $corner]} {
        dict set totals $corner 0.0
      }
      dict set totals $corner [expr {[dict get $totals $corner] + $time}]
      dict incr counts $corner
    }
  }
  if {![dict size $counts]} {
    error "no arrival of $clock at [lindex $pins 0] and the other [expr {[llength $pins] - 1}] pins"
  }
  return [dict map {corner total} $totals {expr {$total / [dict get $counts $corner]}}]
}

proc corner_sum {means} {
  return [tcl::mathop::+ {*}[dict values $means]]
}

# CHAINS
# Each tile column has three chains: column_N from the column's arm, and after it gates_N ahead of
# the column's clock gates and registers_N ahead of its ungated registers. reg_clk has the same
# three, named with _reg. The column chains bring the mean arrival of the top's registers to the
# tiles' registers (tile pin plus the tile's own latency from its views). The other two bring
# gated and ungated registers level with each other, the gate's delay against a deeper cluster
# tree. Each is judged by the sum of its errors at SS and FF, and changed by the whole number of
# buffers that comes nearest.
proc chain_columns {} {
  global block
  set columns {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_chain_column_(.*)_0$} [$inst getName] -> column]} {
      lappend columns $column
    }
  }
  return [lsort $columns]
}

proc chain_clock {column} {
  return [expr {$column eq "reg" ? "reg_clk" : "core_clk"}]
}

proc chain_step {name clock} {
  set head [[lindex [chain_buffers $name] 0] getName]
  return [expr {[corner_sum [pins_mean [list $head/Y] $clock]] - [corner_sum [pins_mean [list $head/A] $clock]]}]
}

proc limited_count {error step} {
  return [expr {max(-24, min(24, round($error / $step)))}]
}

# Delays one side of a column against the other by count buffers, taking buffers out of the
# other side's chain first.
proc add_delay {name other count shorten} {
  for {set index 0} {$index < $count} {incr index} {
    if {!$shorten || ![shorten_chain $other]} {
      lengthen_chain $name
    }
  }
}

proc tile_targets {} {
  global tile_views block
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dedup_tile"} {
      lappend tile_pins [$inst getName]/core_clk
    }
  }
  set targets [dict create]
  dict for {corner mean} [pins_mean $tile_pins core_clk] {
    set handle [open $tile_views/dedup_tile_$corner.arrival]
    set latency [expr {[string trim [read $handle]] * 1e-12}]
    close $handle
    dict set targets $corner [expr {$mean + $latency}]
  }
  return $targets
}

# BALANCE
# On global-route wires the chains are only lengthened: a net destroyed between the incremental
# routes left the estimator inconsistent for the repair that follows (EST-0104).
proc balance_clock_chains {before after {shorten 1}} {
  global block
  for {set round 1} {$round <= 4} {incr round} {
    set changes {}

    # Tile arms: each tile pin is brought up to the latest one.
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "dedup_tile"} {
        lappend arrivals [list [$inst getName] [corner_sum [pins_mean [list [$inst getName]/core_clk] core_clk]] \
          [[$inst getBBox] xMin]]
      }
    }
    set arrivals [lsort -integer -index 2 $arrivals]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    foreach entry $arrivals column {0 1 2 3} {
      set error [expr {$latest - [lindex $entry 1]}]
      set count [limited_count $error [chain_step tile_$column core_clk]]
      lappend changes tile_$column "" $count
      puts [format "balance round %d: tile %s pin %.1f ps before the latest, summed over the corners" \
        $round [lindex $entry 0] [expr {$error * 1e12}]]
    }

    set targets [tile_targets]
    foreach column [chain_columns] {
      set clock [chain_clock $column]
      set gated {}
      if {[llength [chain_buffers gates_$column]]} {
        set gated [sinks_below [chain_output gates_$column]]
      }
      set ungated [sinks_below [chain_output registers_$column]]
      if {[llength $gated] && [llength $ungated]} {
        set error [expr {[corner_sum [pins_mean $ungated $clock]] - [corner_sum [pins_mean $gated $clock]]}]
        if {$error < 0} {
          set count [limited_count [expr {-$error}] [chain_step registers_$column $clock]]
          lappend changes registers_$column gates_$column $count
        } else {
          set count [limited_count $error [chain_step gates_$column $clock]]
          lappend changes gates_$column registers_$column $count
        }
        puts [format "balance round %d: column %s, ungated registers %.1f ps after gated ones, summed over the corners" \
          $round $column [expr {$error * 1e12}]]
      }
      set all [concat $gated $ungated]
      set error [expr {[corner_sum $targets] - [corner_sum [pins_mean $all $clock]]}]
      set count [limited_count $error [chain_step column_$column $clock]]
      if {$count >= 0} {
        lappend changes column_$column "" $count
      } else {
        lappend changes "" column_$column [expr {-$count}]
      }
      puts [format "balance round %d: column %s, %d buffers, %.1f ps early against the tiles' registers, summed over the corners" \
        $round $column [llength [chain_buffers column_$column]] [expr {$error * 1e12}]]
    }
    set count_sum 0
    foreach {name other count} $changes {
      incr count_sum $count
    }
    if {$count_sum == 0} {
      break
    }
    {*}$before
    hold_tree 0
    foreach {name other count} $changes {
      if {$name eq "" && $shorten} {
        for {set index 0} {$index < $count} {incr index} {
          shorten_chain $other
        }
      } elseif {$name ne ""} {
        add_delay $name $other $count $shorten
      }
    }
    # The router leaves held nets alone, so the new ones are held only once they are routed.
    {*}$after
    hold_tree 1
  }
}

# CLOCK GATES
# A gate's registers hang on a tree of their own, as deep as their number and spread ask, so the
# gates of a column stood up to 90 ps apart while each gate's registers stayed within 10 ps (R24,
# extracted). Each gate is brought up to the latest gate of its column by a chain ahead of its
# clock pin, named after the gate, and the column chains then take the whole column back to the
# tiles' registers.
proc gates_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc gate_chain_name {gate} {
  return gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
}

proc balance_gates {before after} {
  global dbu
  set changes {}
  foreach column [chain_columns] {
    if {![llength [chain_buffers gates_$column]]} {
      continue
    }
    set clock [chain_clock $column]
    set step [chain_step gates_$column $clock]
    set means {}
    foreach gate [gates_below [chain_output gates_$column]] {
      set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        lappend means $gate [corner_sum [pins_mean $sinks $clock]]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set counts {}
    dict for {gate mean} $means {
      set count [expr {min(6, round(($latest - $mean) / $step))}]
      if {$count > 0} {
        lappend changes $gate $count
        lappend counts $count
      }
    }
    puts [format "clock gates of column %s: %d gates, %.1f ps apart summed over the corners, %d given %d chain buffers" \
      $column [dict size $means] [expr {($latest - [tcl::mathfunc::min {*}[dict values $means]]) * 1e12}] \
      [llength $counts] [tcl::mathop::+ 0 {*}$counts]]
  }
  if {![llength $changes]} {
    return
  }
  {*}$before
  hold_tree 0
  foreach {gate count} $changes {
    set name [gate_chain_name $gate]
    set pin [$gate findITerm CLK]
    if {![llength [chain_buffers $name]]} {
      lassign [$gate getLocation] x y
      set output [start_chain $name [$pin getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}] 0]
      $pin disconnect
      $pin connect $output
      incr count -1
    }
    for {set index 0} {$index < $count} {incr index} {
      lengthen_chain $name
    }
  }
  {*}$after
  hold_tree 1
}

# TILE ARMS, FINE
# A chain buffer moves a tile pin by about 27 ps a corner, more than the 10 ps that the tile pins
# may differ. The last buffer of each tile chain then takes, from buffers of other drives and
# threshold voltages, the one that brings its pin nearest the latest tile pin. The pins stay in
# place, so the routes stand but for legalization.
proc tune_tile_arms {before after} {
  global block
  set masters {}
  foreach size {2 3 4 5 6f} {
    foreach vt {L R} {
      lappend masters [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
    }
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dedup_tile"} {
      lappend tiles [list [$inst getName] [[$inst getBBox] xMin]]
    }
  }
  set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]
  proc tile_pin_sum {name} {
    return [corner_sum [pins_mean [list $name/core_clk] core_clk]]
  }
  set latest [tcl::mathfunc::max {*}[lmap name $tiles {tile_pin_sum $name}]]
  {*}$before
  hold_tree 0
  foreach name $tiles column {0 1 2 3} {
    set last [lindex [chain_buffers tile_$column] end]
    set best [$last getMaster]
    set best_error [expr {abs($latest - [tile_pin_sum $name])}]
    foreach master $masters {
      $last swapMaster $master
      set error [expr {abs($latest - [tile_pin_sum $name])}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $last swapMaster $best
    puts [format "tile arm %s: last chain buffer %s, %.1f ps from the latest pin, summed over the corners" \
      $name [$best getName] [expr {$best_error * 1e12}]]
  }
  {*}$after
  hold_tree 1
}

# MACRO CLOCK BUFFERS
# A record macro's clock pin (25 fF) hangs on the output of its own clock gate, an ICGx1, whose
# edge there reached 188 to 218 ps at SS. A clock buffer beside each such pin takes the load.
proc buffer_macro_clocks {before after} {
  global block dbu
  {*}$before
  hold_tree 0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set name clkbuf_macro_[string map {. _ / _} [$inst getName]]_[[$iterm getMTerm] getName]
      set output [place_clock_buffer $name BUFx6f_ASAP7_75t_L $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      $iterm disconnect
      $iterm connect $output
      incr count
    }
  }
  {*}$after
  hold_tree 1
  puts "macro clock buffers: $count"
}
