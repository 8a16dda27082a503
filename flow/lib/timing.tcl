# TIMING CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF in one session, which
# defines the corners ss and ff and reads the kit's file of each group and threshold voltage.
proc read_corner_liberty {corner macro_libs} {
  global platform_dir
  set kit_corner [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date
    }
    read_liberty -corner $corner [sequential_copy $vt $kit_corner]
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# A clock gate held open by SE passes no rising edge in OpenSTA, because the condition on its
# falling arc disables the default arc, and its registers would go untimed in shift mode. The
# sequential cells are therefore read from a build-folder copy without that condition.
proc sequential_copy {vt corner} {
  global platform_dir build_dir
  set source $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set handle [open $source]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  file mkdir $build_dir/liberty
  # Sessions of one build folder may run side by side, so the copy is written under a name of
  # its own and renamed into place.
  set copy $build_dir/liberty/[file tail $source]
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}

# CORNER SLACK
proc report_corner_slack {} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "%s: setup worst slack %.1f, TNS %.1f; hold worst slack %.1f, TNS %.1f (ps)" $corner {*}$values]
  }
}

# CLOCK ARRIVALS
# Registers on port paths must stay near the mean arrival of their clock, since the port
# budgets count from that mean. They are found by tracing the netlist from the ports through
# combinational cells, in both directions.
proc port_registers {skipped_ports} {
  set block [ord::get_db_block]
  set registers {}
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq $direction && [$net getSigType] eq "SIGNAL"
          && [$bterm getName] ni $skipped_ports} {
        lappend nets $net
      }
    }
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
          # The database escapes the brackets of a bus register's name, which the timer's
          # names don't.
          dict set registers [string map {\\ {}} [$inst getName]] 1
        } elseif {![$master isBlock]} {
          foreach other [$inst getITerms] {
            if {($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal])
                && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return $registers
}

proc report_clock_arrivals {clock skipped_ports} {
  lassign [::clock_arrival::measure $clock] name pins means
  set at_ports [port_registers $skipped_ports]
  dict for {corner mean} $means {
    set latest -1e30
    set earliest 1e30
    set port_offset 0
    set port_pin ""
    dict for {pin corners} $pins {
      set latency [dict get $corners $corner]
      set latest [expr {max($latest, $latency)}]
      set earliest [expr {min($earliest, $latency)}]
      if {[dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]
          && abs($latency - $mean) > $port_offset} {
        set port_offset [expr {abs($latency - $mean)}]
        set port_pin [get_full_name $pin]
      }
    }
    puts [format "%s %s: mean arrival %.1f ps, spread %.1f ps, %d port registers within %.1f ps (%s)" \
      $name $corner [expr {$mean * 1e12}] [expr {($latest - $earliest) * 1e12}] \
      [dict size $at_ports] [expr {$port_offset * 1e12}] $port_pin]
  }
}

# PARASITICS
# The extraction rules hold no via resistance, so the cut layers get the platform's values, the
# same as sign-off's. The result is read back for every corner, since the timer annotates only
# one corner otherwise. The SDC is read again afterwards, because the port budgets count from
# the mean clock arrival, which the SDC measures on the parasitics loaded when it is read.
proc extract_layout {spef} {
  global platform_dir
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc extract_routed {spef corners {sdc ""}} {
  extract_layout $spef
  read_routed_spef $spef $corners $sdc
}

proc read_routed_spef {spef corners {sdc ""}} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_checked_sdc [expr {$sdc eq "" ? $::func_sdc : $sdc}]
}
