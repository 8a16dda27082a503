proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# CONSTRAINTS
proc read_checked_sdc {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    stage_error "$sdc_file names objects that do not exist: [join $unmatched {; }]"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^Warning: .*$} $messages]
  if {[llength $warnings] > 0} {
    stage_error "check_setup: [join $warnings {; }]"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      stage_error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_error "macro $name lies outside the core"
    }
    set x [expr {[$box xMin] - [$core xMin]}]
    set y [expr {[$box yMin] - [$core yMin]}]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0
        || $x % $site_width != 0 || $y % $site_height != 0} {
      stage_error "macro $name is off the placement grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst
          && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
          && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        stage_error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "check_macros: [llength $macros] macros fixed, inside the core, on grid, without overlap"
}

# SUPPLY
proc check_supply {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    stage_error "$loose supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stage_error "check_power_grid -net $net: $message"
    }
  }
  puts "check_supply: every supply pin is on its net, and both grids are connected"
}

# PLACEMENT
proc check_legal {} {
  if {[catch {check_placement -verbose} message]} {
    stage_error "check_placement: $message"
  }
  puts "check_legal: placement is legal"
}
