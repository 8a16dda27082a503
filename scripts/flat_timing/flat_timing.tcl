package require json

set mode $::env(MODE)
set corner $::env(CORNER)
set top dedup_top
set tile dedup_tile
set work_dir $::env(WORK_DIR)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set parasitics $::env(PARASITICS)
set label "flat timing $mode $corner"

proc fail {message} {
  puts "$::label: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

if {$mode ni {func shift} || $corner ni {SS FF} || $parasitics ni {spef none}} {
  fail "MODE must be func or shift, CORNER SS or FF and PARASITICS spef or none"
}
file mkdir $work_dir
suppress_msg 1212
puts "$label"

# LIBRARIES
# A clock gate held open by SE passes no rising edge in OpenSTA, because the condition on its
# falling arc disables the default arc. The sequential cells are read from copies without that
# condition, or every gated register would go untimed in shift mode.
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty [need_file $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date]
  }
  set source [need_file $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set handle [open $source]
  set text [read $handle]
  close $handle
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    fail "$source has no clock-gate arc with the SE condition"
  }
  set copy $work_dir/[file tail $source]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty [need_file $library_dir/$macro.lib]
}

# NETLISTS
# Each tile instance is linked to the tile's own netlist, never to its timing model.
read_verilog [need_file $::env(TILE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
link_design $top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 4} {
  fail "$top holds [llength $tiles] instances of $tile, not 4"
}
foreach instance $tiles {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    fail "$instance is not linked to the netlist of $tile"
  }
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells have no Liberty model: [lrange $unlinked 0 4]"
}
puts "linked $top with $tiles, [sta::network_leaf_instance_count] cells"

# PARASITICS
if {$parasitics eq "spef"} {
  read_spef [need_file $::env(TOP_SPEF)]
  foreach instance $tiles {
    read_spef -path $instance [need_file $::env(TILE_SPEF)]
  }
  # Drivers of nothing (unused inputs and macro outputs) have no net to extract and are let pass.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
          -> unannotated partial]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    if {[regexp {^Found} $line]} {
      break
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  if {[llength $loaded] || $partial > 0} {
    fail "[llength $loaded] loaded drivers have no parasitics and $partial lack some [lrange $loaded 0 4]"
  }
  puts "parasitics: $unannotated drivers of nothing left unannotated"
  puts "parasitics: $::env(TOP_SPEF), and $::env(TILE_SPEF) in each tile"
} else {
  puts "parasitics: none read, so every figure below is a placement estimate without wires and not a sign-off figure"
}

# CONSTRAINTS
# The SDC counts port budgets from the mean clock arrival, which needs the tree's latencies.
# Flat, that mean is taken over the tiles' registers as well as the top's own.
if {$parasitics eq "spef"} {
  set ::clock_tree_built 1
}
set sdc_file [need_file $::env(TOP_SDC)]
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^Warning.*(not found|no valid objects).*$} $messages unmatched]} {
  fail "$sdc_file: $unmatched"
}
# The top's SDC cannot name the way macros inside the tiles, so their derate for a typical-only
# view is set here as the tile's SDC sets it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated"
} else {
  puts "clocks: ideal"
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "setup: worst slack [ps $setup] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
puts "hold: worst slack [ps $hold] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps"

# TOP ALONE
# Sign-off times the top with the tile's Liberty model, and the flow's placement log gives the
# top's slack at SS in functional mode only.
set figures_file [expr {[info exists ::env(TOP_FIGURES)] ? $::env(TOP_FIGURES) : ""}]
if {$figures_file eq ""} {
  puts "top alone: no figures given"
} elseif {[file extension $figures_file] eq ".json"} {
  set handle [open [need_file $figures_file]]
  set report [json::json2dict [read $handle]]
  close $handle
  foreach {side flat} [list setup $setup hold $hold] {
    set name ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $report figures $name]} {
      fail "$figures_file has no figure $name"
    }
    set alone [expr {[dict get $report figures $name] * 1e-9}]
    puts "top alone: $side worst slack [ps $alone] ps, flat [ps $flat] ps, difference [ps [expr {$flat - $alone}]] ps"
  }
} elseif {$mode eq "func" && $corner eq "SS"} {
  set handle [open [need_file $figures_file]]
  set log [read $handle]
  close $handle
  if {![regexp -line {^worst slack max (\S+)$} $log -> alone] || ![regexp -line {^tns max (\S+)$} $log -> total]} {
    fail "$figures_file has no lines 'worst slack max' and 'tns max'"
  }
  set alone [expr {$alone * 1e-12}]
  puts "top alone: setup worst slack [ps $alone] ps, TNS $total ps, flat [ps $setup] ps, difference [ps [expr {$setup - $alone}]] ps"
} else {
  puts "top alone: $figures_file gives figures at SS in functional mode only"
}

# CROSSINGS
# The worst path through each group of tile pins, for setup and hold. The full paths go to the
# report file.
set crossing_report $work_dir/crossings_${mode}_$corner.rpt
file delete $crossing_report
foreach group {probe_* ins_* desc_* res_*} {
  set pins [get_pins [lmap instance $tiles {string cat $instance / $group}]]
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts [format "crossing %-8s %-5s no timed path" $group $word]
      continue
    }
    set end [lindex $ends 0]
    puts [format "crossing %-8s %-5s slack %7.1f ps, %s to %s" $group $word [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through $pins -path_delay $side -group_path_count 1 -fields {capacitance slew fanout} \
      -digits 1 >> $crossing_report
  }
}
puts "crossing paths: $crossing_report"

# METADATA PORT
# The worst path from each group of metadata inputs and to each group of metadata outputs, for
# setup and hold (second review, case 2: the outputs' budget against the clock latency at the
# east edge). The full paths go to the crossing report.
foreach {group ports} {
  md_inputs {md_rec_ready md_ins_valid md_ins_fp* md_ins_pba*}
  md_outputs {md_rec_valid md_rec_lane* md_rec_data* md_ins_ready}
} {
  set found [get_ports $ports]
  if {![llength $found]} {
    fail "no port matches $ports"
  }
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -through $found -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no timed path through $group for $word"
    }
    set end [lindex $ends 0]
    puts [format "metadata %-10s %-5s slack %7.1f ps, %s to %s" $group $word [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through $found -path_delay $side -group_path_count 1 -fields {capacitance slew fanout} \
      -digits 1 >> $crossing_report
  }
}

# INPUT BUDGETS
# A tile is signed off with its crossbar inputs arriving at most 300 ps (probe_soon 320 ps)
# after the mean clock arrival at its own registers, and never before it. With ideal clocks that
# mean is the clock edge. Arrivals are taken at the first cell inside the tile, so the wire from
# the pin to that cell counts against the budget.
proc launch {path} {
  set found ""
  foreach pin [$path pins] {
    if {[sta::is_clock $pin]} {
      break
    }
    set found $pin
  }
  if {$found eq ""} {
    return "?"
  }
  set instance [$found instance]
  return [expr {$instance eq "NULL" ? [get_full_name $found] : [get_full_name $instance]}]
}

if {$mode eq "func"} {
  if {$parasitics eq "spef"} {
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies core_clk]} {
      fail "core_clk reaches no register"
    }
  }
  foreach instance $tiles {
    set mean 0.0
    if {$parasitics eq "spef"} {
      set values {}
      dict for {pin corners} [dict get $latencies core_clk] {
        if {[string match $instance/* [get_full_name $pin]]} {
          lappend values {*}[dict values $corners]
        }
      }
      if {![llength $values]} {
        fail "core_clk reaches no register in $instance"
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "budget %s: mean core_clk arrival %.1f ps" $instance [expr {$mean * 1e12}]]
    }

    foreach {name group budget} {
      probe_soon probe_soon 320
      probe_* {probe_valid probe_fp* probe_lane* probe_seq*} 300
      ins_* {ins_valid ins_fp* ins_pba*} 300
    } {
      set latest {-1e30 "" ""}
      set earliest {1e30 "" ""}
      foreach boundary [get_pins [lmap pattern $group {string cat $instance / $pattern}]] {
        set connected [$boundary connected_pin_iterator]
        while {[$connected has_next]} {
          set pin [$connected next]
          if {![$pin is_leaf] || ![$pin is_load] || ![string match $instance/* [get_full_name $pin]]} {
            continue
          }
          set vertex [lindex [$pin vertices] 0]
          set path [sta::vertex_worst_arrival_path $vertex max]
          if {$path ne "NULL" && [$path arrival] > [lindex $latest 0]} {
            set latest [list [$path arrival] [get_full_name $pin] [launch $path]]
          }
          set path [sta::vertex_worst_arrival_path $vertex min]
          if {$path ne "NULL" && [$path arrival] < [lindex $earliest 0]} {
            set earliest [list [$path arrival] [get_full_name $pin] [launch $path]]
          }
        }
        $connected finish
      }
      if {[lindex $latest 1] eq ""} {
        fail "no arrival at the pins $group of $instance"
      }
      set late [expr {([lindex $latest 0] - $mean) * 1e12}]
      set early [expr {([lindex $earliest 0] - $mean) * 1e12}]
      set verdict [expr {$late <= $budget && $early >= 0 ? "within" : "OVER"}]
      puts [format "budget %s %s: %s, latest %.1f ps (limit %d) at %s from %s, earliest %.1f ps (limit 0) from %s" \
        $instance $name $verdict $late $budget [lindex $latest 1] [lindex $latest 2] \
        $early [lindex $earliest 2]]
    }
  }
} else {
  puts "input budgets: the tile's crossbar budgets hold in functional mode only"
}

# VERDICT
if {$parasitics eq "none"} {
  puts "FLAT TIMING ESTIMATE: no parasitics, not a sign-off figure"
  exit 0
}
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
