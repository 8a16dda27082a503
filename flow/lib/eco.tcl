source flow/$::env(DESIGN)/setup.tcl
source flow/lib/timing.tcl

define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner [corner_macro_libs $corner]
}
set report_dir $build_dir/reports/eco
set checkpoint $build_dir/7_eco_grt.odb

# Detailed routing may go on in later sessions from the checkpoint, see DETAILED ROUTE.
set resumed [info exists ::env(ECO_ROUTE_PASS)]
set route_pass [expr {$resumed ? $::env(ECO_ROUTE_PASS) : 1}]
set next_session $build_dir/7_eco.next
file delete -force $next_session
if {!$resumed} {
  read_db $build_dir/7_route.odb
  file delete -force $report_dir
  file mkdir $report_dir
} else {
  read_db $checkpoint
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MOVES
# ECO_MOVES=swaps keeps every pin in place: setup is repaired by threshold-voltage swaps alone,
# and slew, hold and long nets are left as they are, so the stage routes nothing where the route
# stage left no violation. The top takes this while its full ECO costs a detailed route of hours
# (R16: 14 iterations in about three hours from 30,739 violations, stopped).
set moves [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : "all"}]
if {$moves ni {all swaps}} {
  stage_error "ECO_MOVES is all or swaps, not $moves"
}

# PINS OF EVERY NET
# A net is routed again when one of its pins is new, gone or moved, or sits on a cell of another
# layout. The threshold-voltage flavours of a cell share one layout.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} layout
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] $layout \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend places [$bterm getName]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc changed_nets {before after} {
  set names {}
  dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      lappend names $name
    }
  }
  return $names
}

if {!$resumed} {
  # PARASITICS
  # The constraints take the register nearest the mean clock arrival as the reference of every port
  # delay, so they are read on the extracted wires, as sign-off reads them. The parasitics are then
  # read again, because the timer mistimes a load that was set after them.
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/7_route.spef
  }
  read_checked_sdc $func_sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/7_route.spef
  }
  tee -file $report_dir/slack_route.rpt report_corner_slack

  # CLOCK NETWORK
  # A new master on a register or clock gate would send its clock net back to the router, so
  # repair may not choose any sequential cell.
  set sequential {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} {
        lappend sequential [$master getName]
      }
    }
  }
  set_dont_use [get_lib_cells $sequential]

  source flow/lib/keepout.tcl
  keepout_load

  set pins_before [net_pins $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }

  # DRIVERS OF DETOURED NETS
  # A net that detours round the macros is longer than its placement estimate, on which repair
  # builds, so its slew can stay over the limit (R11f: three pins at 327 to 329 ps against 320, on
  # two buffer nets from the east channel to the west one). Here, on the extracted wires, every
  # buffer or inverter that drives a pin within 10% of the limit is sized up, one size a round.
  # Clock buffers are left to the clock checks: a new layout would send their nets back to the
  # router (B0, R21: a delay buffer of the tree).
  # Only cells that change width move in legalization, and their nets are routed again.
  set buffer_sizes {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 12 13}}
  set_max_transition [expr {0.9 * 320}] [current_design]
  for {set round 1} {$round <= ($moves eq "all" ? 3 : 0)} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      # A register or a macro can drive a pin over the limit too, and has no output Y.
      if {$inst eq "NULL" || [$inst isDoNotTouch]
          || ![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size vt]
          || [set out [[$inst findITerm Y] getNet]] eq "NULL" || [$out getSigType] eq "CLOCK"} {
        continue
      }
      set sizes [dict get $buffer_sizes $kind]
      set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
      set master [[ord::get_db] findMaster ${kind}x${next}_ASAP7_75t_$vt]
      if {$next ne "" && $master ne "NULL"} {
        $inst swapMaster $master
        incr resized
      }
    }
    puts "eco: round $round, [dict size $drivers] drivers of pins within 10% of the slew limit, $resized sized up"
    if {!$resized} {
      break
    }
  }
  # The constraints and parasitics are read again to drop the tightened limit.
  read_checked_sdc $func_sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/7_route.spef
  }

  # GLOBAL ROUTER
  # From each start to its end, the global router records the nets that change, routes them again
  # and drops their wires. It counts a threshold-voltage swap as a change, so the signal wires are
  # detached during repair and given back afterwards to every net whose pins stayed.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set detached [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      dict set detached [$net getName] $wire
    }
  }

  # SLEW, CAPACITANCE AND FANOUT
  # The resizer builds its buffer trees from placement here, because the global routes that it
  # reads back from a routed database miss pins (RSZ-0074). The test inputs are repaired with their
  # case analysis lifted, then held at their functional value again.
  global_route -start_incremental
  est::set_parasitics_src placement
  unset_case_analysis [get_ports $test_ports]
  if {$moves eq "all"} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  set_case_analysis 0 [get_ports $test_ports]
  global_route -end_incremental -allow_congestion

  # The changed nets are then estimated from their new global routes, which follow the detours
  # round the macros that a straight estimate misses. Every other net keeps its extracted values.
  est::set_parasitics_src global_routing
  foreach name [changed_nets $pins_before [net_pins $block]] {
    est::estimate_parasitic_net [sta::find_net $name]
  }

  # SETUP AND HOLD
  # Setup is repaired by threshold-voltage swaps and sizing only. These keep every pin on its net,
  # so the resizer goes on timing the extracted parasitics, whereas a pin swap or a new buffer on a
  # detoured net is timed as a straight run (a trial read -112 ps where the layout missed by
  # -692 ps). The 10 ps setup margin covers the new routes of the nets on resized cells, and the
  # 6 ps hold margin the tile's loss in flat timing.
  est::set_parasitics_src detailed_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100 \
    -sequence [expr {$moves eq "all" ? {vt_swap sizeup} : {vt_swap}}] -skip_pin_swap

  # LONG NETS ON WEAK DRIVERS
  # What swaps and sizes leave failing is a gate of the logic driving a net that the router took
  # round the macros. The tile's last endpoint was a way gate's enable, driven by an AO21x2 in
  # the east channel through 73 um of pins' spread to the west channel: 67 ps in the gate, 37 ps
  # in the wire and a 139 ps edge at the enable, -13.1 ps at sign-off (R18). The resizer's own
  # buffering needs a global route that a routed database does not give it, so on each failing
  # endpoint's worst path the net with the widest spread of pins (20 um or more) whose driver is
  # no strong buffer gets a BUFx6f beside its driver. The net is then routed again from the
  # buffer, and the new timing is judged on the extraction at the end of this stage.
  set strong {^(BUF|INV)x(6f|8|10|11|12|12f|13|16f|24)_}
  set long_nets {}
  foreach end [expr {$moves eq "all" ? [find_timing_paths -path_delay max -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0 -scene ss] : {}}] {
    set widest ""
    set widest_spread 20.0
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin instance] eq "NULL"} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [regexp $strong [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm [get_property [get_pins [get_full_name $pin]] lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $long_nets} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {$spread >= $widest_spread} {
        set widest [list $net $inst]
        set widest_spread $spread
      }
    }
    if {$widest ne ""} {
      lassign $widest net inst
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_long_[llength $long_nets]_
      puts [format "eco: %s (%s, pins over %.1f um) buffered beside its driver for %s at %.1f ps" \
        [$net getName] [[$inst getMaster] getName] $widest_spread [get_full_name [$end pin]] \
        [expr {[$end slack] * 1e12}]]
      lappend long_nets [$net getName]
    }
  }
  if {$moves eq "all"} {
    repair_timing -hold -hold_margin 6
  }

  set pins_repaired [net_pins $block]
  dict for {name wire} $detached {
    if {[dict exists $pins_repaired $name]
        && [dict get $pins_repaired $name] eq [dict get $pins_before $name]} {
      $wire attach [$block findNet $name]
    } else {
      odb::dbWire_destroy $wire
    }
  }

  # LEGALIZATION
  # Only new cells and cells that changed width may move.
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [[dict get $masters $name] getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  keepout_place
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal

  # GUIDES
  # Timing repair routes each net that it changes at once, on the placement of that moment. Every
  # net without wires is connected once more inside this window, so that all of them are routed
  # globally again together on the legal placement.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} {
      continue
    }
    set term [lindex [concat $iterms $bterms] 0]
    $term disconnect
    $term connect $net
  }
  global_route -end_incremental -allow_congestion

  # Every net whose pins changed should be without wires by now. One that the router missed loses
  # them here.
  set touched [changed_nets $pins_before [net_pins $block]]
  set missed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      stage_error "repair changed the pins of clock net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr missed
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts [format "eco: %d cells added, %d nets changed, %d of them missed by the router, %d to route" \
    [expr {[llength [$block getInsts]] - [dict size $masters]}] [llength $touched] $missed $unrouted]
}

# DETAILED ROUTE
# The router keeps the wires in place and routes the nets that have none. Where it finds no access
# point for a pin (DRT-1231) it stops, and where it leaves violations the route is not clean. The
# signal nets concerned then lose their wires and are routed again, in a new session from a
# checkpoint, up to the last pass, whose violations stay (ROUTE MISSES). After a stopped run, a
# second run in the same session kept all 3,854 of the stopped run's violations, where a new
# session cleared them. A clock net loses its wires only where a violation names it (R13: an M2
# spacing between a delay-chain net and a way macro's edge, left by the route stage), and its new
# wires are timed on the extraction like every other net.
#
# A level can bound a pass that keeps other wires in place to ECO_DROUTE_END_ITER iterations: B0's
# second pass reached 8 violations at its 16th iteration and kept them through 30 more (about two
# hours, R21), since the wires that hem them in are not the router's to move. The passes after
# the first follow ECO_ROUTE_PLAN:
#   windows  every signal net with a pin within 5 um of a violation (second pass) or 15 um
#            (third pass) is routed again. The A0 tile and both tops take this.
#   guides   as windows, but in the first pass every signal net loses its wires and is routed
#            again on the guides of the ECO's incremental global route, which are the route
#            stage's for every net that repair left alone. The router then has the whole area
#            as the route stage had it: B0's windows passes kept three violations at the corner
#            of a way macro, beside its write enable, chip enable and clock pins, through three
#            passes (R35), where nets that repair added or moved pass into the channel. The
#            B0 tile takes this.
#   all      every signal net loses its wires, and the second pass routes the repaired
#            placement again as the route stage does: a new global route through the route
#            stage's overflow gate, then a detailed route of at most 30 iterations. The ECO's
#            own global routes are incremental and admit congestion, and on their guides B0's
#            full detailed route had kept two spacings to the way macros' edges through 20
#            iterations (R23). A new global route cleared them on R21's placement, but gave up
#            the routes that repair had timed (-153.4 ps), and on R23's it crossed the middle
#            macros with three write data nets (175 edges without tracks), so no level uses it.
set route_plan [expr {[info exists ::env(ECO_ROUTE_PLAN)] ? $::env(ECO_ROUTE_PLAN) : "windows"}]
if {$route_plan ni {windows guides all}} {
  stage_error "ECO_ROUTE_PLAN is windows, guides or all, not $route_plan"
}
set route_passes [expr {$route_plan eq "all" ? 2 : 3}]
set end_iteration {}
if {$route_plan eq "all" && $route_pass == 2} {
  set end_iteration [list -droute_end_iter 30]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  file delete -force $report_dir/congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/congestion.rpt
  source flow/lib/overflow.tcl
  check_global_overflow $report_dir/congestion.rpt
} elseif {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set end_iteration [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
proc route_failures {block messages report} {
  set names {}
  foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $messages] {
    set found 0
    foreach word [regexp -all -inline {[^\s,;:()]+} $line] {
      set word [string trimright $word .]
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
        incr found
      } elseif {[$block findNet $word] ne "NULL"} {
        lappend names $word
        incr found
      }
    }
    if {!$found} {
      stage_error "no net found in the router's message: $line"
    }
  }
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^violation type:} $text]
    set sources [regexp -all -inline -line {^\s*srcs:.*$} $text]
    if {[llength $sources] != $markers} {
      stage_error "$report has $markers violations but [llength $sources] source lines"
    }
    foreach line $sources {
      set nets [regexp -all -inline {net:\S+} $line]
      if {![llength $nets]} {
        stage_error "a violation in $report names no net: $line"
      }
      foreach net $nets {
        lappend names [string range $net 4 end]
      }
    }
  }
  return [lsort -unique $names]
}

#
# A first pass that changed no net's pins (threshold-voltage swaps only), on a route stage that
# left no violation, has nothing to route, and the router is not started: on the top a detailed
# route of a routed database takes most of an hour even where nothing is left to do.
file delete -force $report_dir/drc.rpt
if {$route_plan eq "guides" && !$resumed} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: route pass 1 routes all $rerouted signal nets again on their guides"
}
set route_markers -1
if {[file exists $build_dir/reports/route/drc.rpt]} {
  set handle [open $build_dir/reports/route/drc.rpt]
  set route_markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {!$resumed && $route_plan ne "guides" && ![llength $touched] && !$unrouted && $route_markers == 0} {
  puts "eco: no net changed its pins and the route stage left no violation, detailed routing skipped"
  set failed 0
  set messages ""
} else {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/drc.rpt -verbose 1 {*}$end_iteration} error]
  set messages [utl::teeStringEnd]
  if {!$failed && ![file exists $report_dir/drc.rpt]} {
    stage_error "the router wrote no report $report_dir/drc.rpt"
  }
}
set names [route_failures $block $messages $report_dir/drc.rpt]
if {$failed && ![llength $names]} {
  stage_error "detailed routing stopped: $error"
}
# A stop for a pin without access point comes before any routing, and each new session named
# another pin (B0, R23: u_queue.entry_words[145]_reg/D, then entry_words[464]_reg/SE). Such a
# stop does not use up a pass: the same pass runs again in a new session with the named nets
# unrouted, up to eight times in the stage.
set access_stop [expr {$failed && ![file exists $report_dir/drc.rpt]
  && [regexp {DRT-1231} $messages]}]
set access_stops [expr {[info exists ::env(ECO_ACCESS_STOPS)] ? $::env(ECO_ACCESS_STOPS) : 0}]
if {[llength $names]} {
  puts "eco: route pass $route_pass left [llength $names] nets with violations or without pin access"
}
# What the last pass leaves stays in the layout as a miss (ROUTE MISSES below).
set route_left {}
if {!$access_stop && $route_pass == $route_passes} {
  set route_left $names
}
if {[llength $names] && ![llength $route_left]} {
  if {$access_stop} {
    incr access_stops
    if {$access_stops > 8} {
      stage_error "the router stopped on pins without access point $access_stops times"
    }
    set next $route_pass
    puts "eco: route pass $next runs again with those nets unrouted (stop $access_stops for pin access)"
  } else {
    set next [expr {$route_pass + 1}]
  }
  if {$route_plan eq "all" && !$access_stop} {
    set clock_names {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_names $name
      }
    }
    set names $clock_names
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
      }
    }
    puts "eco: route pass $next routes all [llength $names] signal nets again on a new global route"
  }
  # A violation that survives a pass is usually a pin access that the net alone cannot change
  # (an M2 spacing to a way macro's edge held on net2063 through three passes, run R11). From
  # the second pass on, every signal net with a pin within a window round each marker loses its
  # wires too, 5 um for the second pass and 15 um for the third.
  if {$route_plan in {windows guides} && [file exists $report_dir/drc.rpt]} {
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {round(($route_pass == 1 ? 5.0 : 15.0) * $dbu)}]
    set handle [open $report_dir/drc.rpt]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $handle]]
    close $handle
    # Each signal pin's box is read once and filed in bins of 10 um. A box read from the database
    # is an object that the session keeps: reading every pin's box again for each marker took
    # 60 MB a marker on the tile, and a pass that left 853 nets had the session ended by the
    # kernel at 40 GB (R38).
    set bin [expr {10 * $dbu}]
    set pins [dict create]
    if {[llength $boxes]} {
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          set pin [$iterm getBBox]
          set place [list [$net getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
          for {set bx [expr {[$pin xMin] / $bin}]} {$bx <= [$pin xMax] / $bin} {incr bx} {
            for {set by [expr {[$pin yMin] / $bin}]} {$by <= [$pin yMax] / $bin} {incr by} {
              dict lappend pins "$bx $by" $place
            }
          }
        }
      }
    }
    foreach {all x0 y0 x1 y1} $boxes {
      set wx0 [expr {round($x0 * $dbu) - $window}]
      set wy0 [expr {round($y0 * $dbu) - $window}]
      set wx1 [expr {round($x1 * $dbu) + $window}]
      set wy1 [expr {round($y1 * $dbu) + $window}]
      for {set bx [expr {$wx0 / $bin}]} {$bx <= $wx1 / $bin} {incr bx} {
        for {set by [expr {$wy0 / $bin}]} {$by <= $wy1 / $bin} {incr by} {
          if {![dict exists $pins "$bx $by"]} {
            continue
          }
          foreach place [dict get $pins "$bx $by"] {
            lassign $place name px0 py0 px1 py1
            if {$px1 >= $wx0 && $px0 <= $wx1 && $py1 >= $wy0 && $py0 <= $wy1} {
              lappend names $name
            }
          }
        }
      }
    }
    set names [lsort -unique $names]
    puts "eco: route pass $next reroutes [llength $names] nets round the violations"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stage_error "the router names net $name, which the database does not hold"
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: clock net $name is routed again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The next session is started by the stage's driver (flow/lib/eco_sessions.sh) once this one
  # has ended, from the checkpoint and the pass named here. Started from inside this session, it
  # held a second copy of the database for each earlier session: on the top the fourth nested
  # session was ended by the kernel for want of memory (R26).
  write_db $checkpoint
  set log $build_dir/7_eco_pass$next[expr {$access_stops ? "_$access_stops" : ""}].log
  set handle [open $next_session w]
  puts $handle "$next $access_stops $log"
  close $handle
  exit 0
}
if {![design_is_routed -verbose]} {
  stage_error "nets are left without wires"
}

# ROUTE MISSES
# The violations that the last pass leaves stay in the layout, on nets that keep their wires. The
# stage finishes its database with them, so that finish, extraction and sign-off run on it, and
# sign-off's routing, drc and lvs checks fail on them; they are a miss of the level, listed with
# their count. reports/eco/route_misses.rpt gives the router's markers by type and layer and the
# nets that they name; a clean route writes it too, with no marker.
set markers {}
if {[file exists $report_dir/drc.rpt]} {
  set handle [open $report_dir/drc.rpt]
  set text [read $handle]
  close $handle
  set types [regexp -all -inline -line {^violation type: *(.*?) *$} $text]
  set layers [regexp -all -inline -line {bbox = .* on Layer (\S+) *$} $text]
  if {[llength $types] != [llength $layers]} {
    stage_error "$report_dir/drc.rpt has [expr {[llength $types] / 2}] violations but [expr {[llength $layers] / 2}] located ones"
  }
  foreach {type_line type} $types {layer_line layer} $layers {
    dict incr markers "$type on $layer"
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $markers]]
if {$count && ![llength $route_left]} {
  stage_error "the router left $count violations in $report_dir/drc.rpt on no named net"
}
set handle [open $report_dir/route_misses.rpt w]
puts $handle "ECO stage route misses ($design, route plan $route_plan, pass $route_pass of $route_passes)"
puts $handle "router violations left: $count"
foreach kind [lsort [dict keys $markers]] {
  puts $handle [format "  %6d  %s" [dict get $markers $kind] $kind]
}
puts $handle "nets named by them: [llength $route_left]"
foreach name [lsort $route_left] {
  puts $handle "  $name"
}
close $handle
if {$count} {
  puts "eco: MISS: route pass $route_pass of $route_passes left $count violations on [llength $route_left] nets,\
    which stay in the layout for sign-off's routing, drc and lvs checks; see $report_dir/route_misses.rpt"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $report_dir/antennas.rpt

global_connect

# The database is written before extraction, which would drop the router's patches.
finish_stage $build_dir/7_eco.odb

# TIMING ON THE EXTRACTED WIRES
extract_routed $build_dir/7_eco.spef {ss ff}
if {$resumed} {
  read_checked_sdc $func_sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/7_eco.spef
  }
}
tee -file $report_dir/slack.rpt report_corner_slack
foreach clock $clock_ports {
  tee -file $report_dir/clock_arrivals.rpt -append [list report_clock_arrivals $clock $test_ports]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes ff \
  -fields {fanout cap slew} -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
