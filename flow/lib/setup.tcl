set platform_dir $::env(FLOW_HOME)/platforms/asap7
# Every stage runs at a fixed thread count, since the router's result depends on it: 4, or
# FLOW_THREADS where a stage's make target sets it (the top's route stage).
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set stage_start [clock seconds]

# The kit's Liberty files warn on every output-pin timing group.
suppress_message STA 1212

# LIBRARIES
proc read_platform_lefs {macro_lefs} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_corner_libs {corner macro_libs} {
  global platform_dir
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Small and fractional drives crowd the lower layers, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set slvt_cells {*_ASAP7_75t_SL}

# GEOMETRY
proc on_grid {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# STAGE END
proc finish_stage {db_file} {
  global stage_start
  write_db $db_file
  set peak_kb 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> peak_kb
  }
  close $status
  puts [format "stage %s: %d s, peak memory %.2f GB" [file tail $db_file] \
    [expr {[clock seconds] - $stage_start}] [expr {$peak_kb / 1048576.0}]]
}

source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/reports.tcl
