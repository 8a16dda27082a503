# USEFUL SKEW AT THE TOP
# Sourced by the route stage (flow/lib/route.tcl) after repair on the global route's wires, with
# the chain procedures of flow/dedup_top/balance.tcl loaded.
#
# The misses that repair leaves at the top are hops across the band. On R34's route-stage
# database 55 of the 265 failing setup endpoints were registers other than port registers and
# clock gates (33 of them probe_fp registers, clocked about 140 ps before the slice registers that
# feed them), and every one of the 55 launched paths with at least its own miss plus 10 ps of
# setup slack (scratch analysis, R36). Such a register is clocked later by delay buffers ahead of
# its clock pin (chain late_NAME, held like the other chains), one buffer a round, while:
#  - its input misses at SS on the repaired global route;
#  - half the difference between the slack of the paths that it launches and its miss is at least
#    one buffer's delay, so no register takes more than half of what its own paths leave;
#  - the paths that it launches keep the route stage's setup margin after the buffer.
# Port registers stay on the tree, since the port budgets count from its mean arrival, and so do
# clock gates, whose registers' paths would all move. Hold is then repaired with the test inputs'
# case analysis lifted, so that the scan links into the later registers, which the functional
# session otherwise leaves untimed, are repaired to the shift-mode margin too, and the stage routes
# again in full.

set skew_rounds 4
set skew_endpoint_limit 2000

# The registers whose data inputs miss at SS, as database names and slacks: a path object does
# not outlive the next path search.
proc failing_registers {skipped} {
  global block skew_endpoint_limit
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count $skew_endpoint_limit \
      -endpoint_path_count 1 -slack_max 0 -scene ss] {
    set pin [$end pin]
    if {[$pin instance] eq "NULL"} {
      continue
    }
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    # The port registers are listed by the timer's names, and the database's escape their brackets.
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $skipped [get_full_name [$pin instance]]]} {
      continue
    }
    lappend found [$inst getName] [$end slack]
  }
  return $found
}

proc launched_slack {name} {
  set ends [find_timing_paths -from [get_pins $name/CLK] -path_delay max -scene ss]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

proc late_chain_name {inst} {
  return late_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
}

# The delay at SS of one chain buffer, read on an existing register chain.
proc skew_step {} {
  foreach column [chain_columns] {
    if {[llength [chain_buffers registers_$column]]} {
      set head [[lindex [chain_buffers registers_$column] 0] getName]
      set clock [chain_clock $column]
      return [expr {[dict get [pins_mean [list $head/Y] $clock] ss] - [dict get [pins_mean [list $head/A] $clock] ss]}]
    }
  }
  error "no register chain to measure a delay buffer on"
}

set skipped_registers [port_registers $test_ports]
set step [skew_step]
set late_buffers [dict create]
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set candidates [failing_registers $skipped_registers]
  set chosen {}
  set passed 0
  foreach {name slack} $candidates {
    set launched [launched_slack $name]
    if {($launched - $slack) / 2 >= $step && $launched - $step >= $setup_margin * 1e-12} {
      lappend chosen $name
    } else {
      incr passed
    }
  }
  puts [format "useful skew round %d: %d registers miss at SS (step %.1f ps), %d clocked one buffer later, %d left" \
    $round [expr {[llength $candidates] / 2}] [expr {$step * 1e12}] [llength $chosen] $passed]
  if {![llength $chosen]} {
    break
  }
  global_route -start_incremental
  hold_tree 0
  foreach name $chosen {
    set inst [$block findInst $name]
    set chain [late_chain_name $inst]
    if {![llength [chain_buffers $chain]]} {
      set pin [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      set output [start_chain $chain [$pin getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}] 0]
      $pin disconnect
      $pin connect $output
    } else {
      lengthen_chain $chain
    }
    dict incr late_buffers $name
  }
  reroute_chains
  hold_tree 1
}
puts [format "useful skew: %d registers clocked later by %d buffers" [dict size $late_buffers] \
  [tcl::mathop::+ 0 {*}[dict values $late_buffers]]]

if {[dict size $late_buffers]} {
  unset_case_analysis [get_ports $test_ports]
  repair_timing -hold -hold_margin $hold_margin
  report_corner_slack
  read_checked_sdc $func_sdc
  reroute_after_repair
  foreach clock $clock_ports {
    report_clock_arrivals $clock $test_ports
  }
  report_corner_slack
}
