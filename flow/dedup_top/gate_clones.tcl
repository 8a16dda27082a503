# CLOCK GATE CLONES (trial, R20; sourced by flow/dedup_top/clock.tcl only with GATE_CLONES=1)
# A clock gate with more registers than one leaf cluster holds got a tree of its own below it, and
# the balance then clocked the gate that tree's insertion ahead of its registers (R19 clock stage:
# the md_ins slot gates 197 ps ahead of the port registers, with md_ins_valid into their enables at
# -55.3 ps). Each such gate is copied until every copy drives at most gate_cluster registers, split
# by place, and each copy sits at the centre of its registers and drives them with no tree below
# it, so that a gate's edge comes only its own delay before its registers'.
set gate_cluster 20
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]

# Splits a list of {iterm x y} into groups of at most limit, by halving along the longer side.
proc split_by_place {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set groups [expr {int(ceil($count / double($limit)))}]
  set first [expr {int(round($count * floor($groups / 2.0) / $groups))}]
  return [concat [split_by_place [lrange $sorted 0 $first-1] $limit] [split_by_place [lrange $sorted $first end] $limit]]
}

set cloned_gates {}
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    }
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$macro || [llength $sinks] <= $gate_cluster} {
    continue
  }
  set index 0
  foreach group [split_by_place $sinks $gate_cluster] {
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      foreach supply {VDD VSS} {
        [$copy findITerm $supply] connect [$block findNet $supply]
      }
      set net [odb::dbNet_create $block [$gated getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clone_count
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $copy setLocation [expr {round($x - [$gate_master getWidth] / 2)}] [expr {round($y - [$gate_master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    lappend cloned_gates $net
    incr index
  }
}
puts "gate clones: [llength $cloned_gates] gates of at most $gate_cluster registers, $clone_count of them new"
