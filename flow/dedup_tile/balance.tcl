# CLOCK BALANCE ON ROUTED WIRES
# The tree builder times its wires as straight runs, but no horizontal layer of the tile crosses
# the way macros, so a clock wire into a macro channel detours round them. In R11f the gated
# branches of the west channel reached their registers 80 ps after the mean at SS on the routed
# wires, against 26 ps on the tree's estimate, and the result registers there feed the res_*
# ports, whose registers must stay within 50 ps of the mean (port budgets). Two corrections are
# therefore made on the global route's wires, ahead of repair:
#  - a clock gate whose port registers stand late is fed from one level higher in the tree;
#  - a way macro whose write paths or clock-gate enable miss while its read paths have slack is
#    clocked later, with its gate, by buffers ahead of the gate (useful skew), by about half the
#    difference, at most 45 ps, and never so far that its read paths keep less than 25 ps before
#    repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_late_limit 35e-12
set port_early_limit -40e-12
set skew_buffer BUFx2_ASAP7_75t_R
set skew_limit 45e-12
set read_margin 25e-12

# Overflow is allowed here: the repair passes that follow route the tile again in full, and
# detailed routing starts only from a route without overflow.
proc reroute_tile {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# The clock gate above a clock pin, through the buffers of the tree; empty for an ungated pin.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_arrival {inst pin corner} {
  sta::worst_slack_cmd max
  set name [string map {\\ {}} [$inst getName]]/$pin
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [dict get $arrivals core_clk $corner]
}

# PORT REGISTERS BEHIND CLOCK GATES
for {set round 1} {$round <= 3} {incr round} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means ss]
  set at_ports [port_registers $test_ports]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $at_ports $cell]} {
      continue
    }
    set gate [clock_gate_above [[sta::sta_to_db_inst [get_cells $cell]] findITerm CLK]]
    if {$gate ne ""} {
      dict lappend offsets $gate [expr {[dict get $corners ss] - $mean}]
    }
  }
  set moved 0
  global_route -start_incremental
  dict for {gate values} $offsets {
    set late [tcl::mathfunc::max {*}$values]
    set early [tcl::mathfunc::min {*}$values]
    if {$late <= $port_late_limit} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set step [expr {[pin_arrival $buffer Y ss] - [pin_arrival $buffer A ss]}]
    if {$early - $step < $port_early_limit} {
      puts [format "balance: gate %s, port registers %.1f to %.1f ps from the mean, one level up would be too early" \
        [$gate getName] [expr {$early * 1e12}] [expr {$late * 1e12}]]
      continue
    }
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    puts [format "balance round %d: gate %s, port registers %.1f to %.1f ps from the mean, fed ahead of %s (%.1f ps)" \
      $round [$gate getName] [expr {$early * 1e12}] [expr {$late * 1e12}] [$buffer getName] [expr {$step * 1e12}]]
    # A buffer left without loads is removed.
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
    }
    incr moved
  }
  reroute_tile
  if {!$moved} {
    break
  }
}

# WAY MACRO CLOCKS
proc macro_slack {inst side} {
  set name [string map {\\ {}} [$inst getName]]
  if {$side eq "write"} {
    set ends [find_timing_paths -to [get_pins $name/*] -path_delay max -scene ss]
  } else {
    set ends [find_timing_paths -from [get_pins $name/*] -path_delay max -scene ss]
  }
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

# A way macro behind its own clock gate is moved later together with the gate, whose enable from
# probe_soon misses too when the gate is clocked early (R15: -12.7 ps at SS at
# u_way0.u_clock_gate.u_icg/ENA, the tile's last failing endpoint). The buffers then go ahead of
# the gate's clock pin, and the gate's enable counts with the write paths.
proc gate_slack {gate} {
  set ends [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max -scene ss]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_macro_* [[$driver getInst] getName]]} {
    continue
  }
  set macro_buffer [$driver getInst]
  set gate_driver [[[$macro_buffer findITerm A] getNet] getFirstOutput]
  set gate ""
  if {$gate_driver ne "NULL" && [string match ICG* [[[$gate_driver getInst] getMaster] getName]]} {
    set gate [$gate_driver getInst]
  }
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set write [macro_slack $inst write]
    set read [macro_slack $inst read]
    set enable [expr {$gate eq "" ? 1.0 : [gate_slack $gate]}]
    set late [expr {min($write, $enable)}]
    set shift [expr {min(($read - $late) / 2, $read - $read_margin, $skew_limit)}]
    puts [format "balance: %s write %.1f ps, gate enable %.1f ps, read %.1f ps" [$inst getName] \
      [expr {$write * 1e12}] [expr {$enable * 1e12}] [expr {$read * 1e12}]]
    if {$late >= 0 || $shift < 10e-12} {
      break
    }
    global_route -start_incremental
    set sink [expr {$gate eq "" ? [$macro_buffer findITerm A] : [$gate findITerm CLK]}]
    set input [$sink getNet]
    set name clkbuf_skew_[string map {. _} [$inst getName]]_$added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $macro_buffer setDoNotTouch 0
    $sink disconnect
    $sink connect $output
    $macro_buffer setDoNotTouch 1
    set box [[$sink getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setDoNotTouch 1
    incr added
    reroute_tile
  }
}
foreach clock $clock_ports {
  report_clock_arrivals $clock $test_ports
}
report_corner_slack
