# CHANNEL LOGIC
# Each channel between a facing pair of way macros compares its two macro words against the read
# tag, and nothing else. Those cells are found by their inputs: they lie in the forward cone of
# the channel's read data, and every input comes from that cone or from a register that feeds
# both channels' cones (the read tag). The merge below the macros also takes queue registers and
# so stays out. The cells are fenced into the lower part of their channel, beside the read data
# pins, for global placement only.
proc cell_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# The combinational cells reached from a list of nets, stopping at registers and macros.
proc forward_cone {nets} {
  set cone [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cone [$inst getName]]
          || [[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      dict set cone [$inst getName] $inst
      lappend nets {*}[cell_outputs $inst]
    }
  }
  return $cone
}

proc channel_cells {read_nets shared_registers} {
  set cone [forward_cone $read_nets]
  set good [dict create]
  foreach net $read_nets {
    dict set good [$net getName] 1
  }
  # Cells qualify once every input net is good, in as many passes as the cone is deep.
  set cells [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      if {[dict exists $cells $name]} {
        continue
      }
      set qualified 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        if {[dict exists $good [$net getName]] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $shared_registers [[$driver getInst] getName]]} {
          continue
        }
        set qualified 0
        break
      }
      if {$qualified} {
        dict set cells $name $inst
        foreach net [cell_outputs $inst] {
          dict set good [$net getName] 1
        }
        set changed 1
      }
    }
  }
  return $cells
}

proc fence_channels {ways halo height} {
  global block dbu
  # Ways west to east: 0 and 1 face the west channel, 2 and 3 the east one.
  set cones {}
  set read_nets {}
  foreach pair {{0 1} {2 3}} {
    set nets {}
    foreach index $pair {
      foreach iterm [[$block findInst [lindex $ways $index]] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    lappend read_nets $nets
    lappend cones [forward_cone $nets]
  }

  # Registers that feed a cell of both channels' cones.
  set shared [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set reaches {0 0}
    foreach net [cell_outputs $inst] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        foreach side {0 1} {
          if {[dict exists [lindex $cones $side] [[$iterm getInst] getName]]} {
            lset reaches $side 1
          }
        }
      }
    }
    if {$reaches eq {1 1}} {
      dict set shared [$inst getName] 1
    }
  }

  foreach pair {{0 1} {2 3}} nets $read_nets side {west east} {
    set cells [channel_cells $nets $shared]
    set west_box [[$block findInst [lindex $ways [lindex $pair 0]]] getBBox]
    set east_box [[$block findInst [lindex $ways [lindex $pair 1]]] getBBox]
    set x0 [expr {[$west_box xMax] + round($halo * $dbu)}]
    set x1 [expr {[$east_box xMin] - round($halo * $dbu)}]
    set y0 [$west_box yMin]
    set y1 [expr {$y0 + round($height * $dbu)}]
    set region [odb::dbRegion_create $block channel_$side]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region channel_$side]
    dict for {name inst} $cells {
      $group addInst $inst
    }
    puts [format "%s channel: %d cells fenced to (%.2f %.2f) (%.2f %.2f), %d shared registers" $side \
      [dict size $cells] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [dict size $shared]]
  }
}

# The fences hold only through global placement, so that repair buffers and the legalizer are
# free later.
proc remove_channel_fences {} {
  global block
  foreach group [$block getGroups] {
    if {[string match channel_* [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
}
