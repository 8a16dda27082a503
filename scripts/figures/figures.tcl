source flow/lib/checks.tcl

set level $::env(LEVEL)
set db_file $::env(DB)
set sdc_file $::env(SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slvt_limit 25.0
set planned_cells 104000
set tile_copies 4
set way_macro fakeram_256x128
set record_macro fakeregfile_64x64
set failures 0

proc fail {message} {
  puts "figures: $message"
  puts "FIGURES FAIL"
  exit 1
}

proc share {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# Standard cells by threshold voltage, and macros by master. Taps, fill and decap (a spacer in
# the kit's LEF) are physical-only and are not counted.
proc count_cells {block} {
  set counts [dict create L 0 R 0 SL 0]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr macros $name
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      fail "[$inst getName] is a $name, which has no threshold-voltage suffix"
    }
    dict incr counts $vt
  }
  dict set counts cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  dict set counts macros $macros
  return $counts
}

proc print_cells {label counts} {
  set cells [dict get $counts cells]
  puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $label $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [share [dict get $counts SL] $cells]]
  set macros [dict get $counts macros]
  if {[dict size $macros] == 0} {
    puts "$label: no macros"
  }
  dict for {master count} $macros {
    puts "$label: $count $master"
  }
}

read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$db_file holds [$block getName], not $level"
}
puts "figures of $level from $db_file"

# CELLS AND SRAMS
set counts [count_cells $block]
print_cells $level $counts
set slvt [share [dict get $counts SL] [dict get $counts cells]]
if {$slvt > $slvt_limit} {
  puts [format "FAIL slvt: %.1f%% of the cells of %s are SLVT (limit %.0f%%)" $slvt $level $slvt_limit]
  incr failures
}

# ENGINE
# The top's run adds the tile's counts once for each tile instance.
if {[info exists ::env(TILE_DB)]} {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(TILE_DB)
  set tile_block [[$tile_db getChip] getBlock]
  set tile_name [$tile_block getName]
  set tile_counts [count_cells $tile_block]
  print_cells "$tile_name ($::env(TILE_DB))" $tile_counts

  set top_macros [dict get $counts macros]
  set tiles [expr {[dict exists $top_macros $tile_name] ? [dict get $top_macros $tile_name] : 0}]
  if {$tiles != $tile_copies} {
    puts "FAIL tiles: $level places $tiles instances of $tile_name, not $tile_copies"
    incr failures
  }
  set engine [dict create]
  foreach key {L R SL cells} {
    dict set engine $key [expr {$tiles * [dict get $tile_counts $key] + [dict get $counts $key]}]
  }
  set cells [dict get $engine cells]
  puts [format "engine: %d x %d + %d = %d cells, %.3f of the planned %d" $tiles \
    [dict get $tile_counts cells] [dict get $counts cells] $cells [expr {double($cells) / $planned_cells}] $planned_cells]
  set slvt [share [dict get $engine SL] $cells]
  puts [format "engine: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
    [dict get $engine L] [dict get $engine R] [dict get $engine SL] $slvt]
  if {$slvt > $slvt_limit} {
    puts [format "FAIL slvt: %.1f%% of the engine's cells are SLVT (limit %.0f%%)" $slvt $slvt_limit]
    incr failures
  }

  set sram [dict create]
  foreach master [list $way_macro $record_macro] {
    set count 0
    foreach {counted copies} [list [dict get $tile_counts macros] $tiles $top_macros 1] {
      if {[dict exists $counted $master]} {
        incr count [expr {$copies * [dict get $counted $master]}]
      }
    }
    dict set sram $master $count
  }
  set ways [dict get $sram $way_macro]
  set records [dict get $sram $record_macro]
  set passed [expr {$ways == 16 && $records == 8}]
  puts [format "%s sram: %d %s + %d %s = %d (target 16 + 8 = 24)" [expr {$passed ? "PASS" : "FAIL"}] \
    $ways $way_macro $records $record_macro [expr {$ways + $records}]]
  if {!$passed} {
    incr failures
  }
}

# CLOCK TREE
# Before the tree is built, every clock port drives register and clock-gate clock pins
# directly. Skew and insertion delay are then meaningless and are not measured.
set direct [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict incr direct [$bterm getName]
    }
  }
}
if {[dict size $direct]} {
  dict for {port count} $direct {
    puts "clock tree: none in $db_file, $port drives $count clock pins directly"
  }
  puts "clock skew and insertion delay: skipped, no clock tree"
} else {
  suppress_message STA 1212
  define_corners ss ff
  foreach corner {ss ff} {
    set kit_corner [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date
      }
    }
    foreach master [list $way_macro $record_macro] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
  set ::clock_tree_built 1
  read_checked_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Parasitics are those of sign-off where given, else estimated from placement.
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    foreach corner {ss ff} {
      read_spef -corner $corner $::env(SPEF_DIR)/[string toupper $corner].spef
    }
    puts "clock tree: parasitics from $::env(SPEF_DIR)"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "clock tree: parasitics estimated from placement with the platform's wire RC"
  }

  # report_clock_skew adds the uncertainty and the derates, and takes clock-gate and macro clock
  # pins as targets, so it can overstate the skew between registers. The spread of the register
  # latencies below is the plain figure.
  foreach corner {ss ff} {
    foreach side {setup hold} {
      puts "report_clock_skew -$side at $corner:"
      report_clock_skew -$side -scenes $corner -digits 1
    }
  }

  # Register clock pins only, each at its active edge, midway between early and late.
  # Macro and tile clock pins are left out.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict size $latencies] == 0} {
    fail "no register clock pin has a propagated clock arrival"
  }
  dict for {clock pins} $latencies {
    foreach corner {ss ff} {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
      }
      if {[llength $values] == 0} {
        fail "$clock reaches no register at $corner"
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "insertion delay %s %s: %d register clock pins, min %.1f, max %.1f, mean %.1f, spread %.1f ps" \
        $clock $corner [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {$high - $low}]]
    }
  }
  set registers 0
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr registers
    }
  }
  set measured [llength [lsort -unique [concat {*}[lmap pins [dict values $latencies] {dict keys $pins}]]]]
  if {$measured < $registers} {
    puts "note: [expr {$registers - $measured}] of $registers register clock pins have no clock arrival"
  }
}

if {$failures} {
  puts "FIGURES FAIL"
  exit 1
}
puts "FIGURES PASS"
