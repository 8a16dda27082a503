set result_dir $::env(RESULT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The kit's Liberty warns about every timing group on an output pin.
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {L R} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# HARDENED BLOCKS
# A block has no abstract before its own layout exists, so it is linked through
# a LEF that holds only its ports, written from its scan netlist. Floorplans
# read this level's netlist with the block's real abstract instead.
set block_lengths [dict create]
foreach netlist $block_netlists {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    regexp -line {^\s*module\s+(\w+)} $text -> name
    set lef $result_dir/$name.ports.lef
    set handle [open $lef w]
    puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $handle "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 10 BY 10 ;"
    foreach {line direction range port} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
        set bits [list $port]
        if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
            set bits {}
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "$port\[$bit\]"
            }
        }
        foreach bit $bits {
            puts $handle "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
            puts $handle "    PORT\n      LAYER M4 ;\n        RECT 0 0 0.024 0.024 ;\n    END\n  END $bit"
        }
    }
    puts $handle "END $name\nEND LIBRARY"
    close $handle
    read_lef $lef

    # Flops on each of the block's chains, traced from scan_in[k] through SI and QN
    set links [dict create]
    foreach {match pins} [regexp -all -inline {\mSDFH\w+\s+\S+\s*\(([^;]*)\);} $text] {
        if {[regexp {\.SI\(\s*(\S+?)\s*\)} $pins -> si] && [regexp {\.QN\(\s*(\S+?)\s*\)} $pins -> qn]} {
            dict set links $si $qn
        }
    }
    set traced {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set net "scan_in\[$k\]"
        set length 0
        while {[dict exists $links $net] && $length <= [dict size $links]} {
            set net [dict get $links $net]
            incr length
        }
        lappend traced $length
    }
    dict set block_lengths $name $traced
    puts "scan: block $name has chains of $traced flops"
}

# NETLIST
read_verilog $::env(NETLIST)
link_design $top
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes the scan flop of the same drive and threshold voltage.
# The scan flops have only QN, like the flops that synthesis uses, so
# connections and names stay as they are and every chain inverts at each stage.
set flops {}
set unscannable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $cell]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    } else {
        lappend unscannable "[string map {\\ {}} [$inst getName]] ($cell)"
    }
}
if {[llength $unscannable]} {
    puts "scan: [llength $unscannable] registers have no scan twin:"
    puts [join [lrange $unscannable 0 19] \n]
    exit 1
}

set names {}
foreach entry $flops {
    lassign $entry inst cell
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    lappend names $name
}
puts "scan: [llength $names] flops replaced by scan flops"

proc single_input {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Flops whose D input a net reaches directly or through buffers and inverters
proc flops_fed_by {net flops} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [$inst getName] in $flops} {
                lappend found [$inst getName]
            } elseif {[single_input $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# SYNCHRONIZERS
set second_stages [dict create]
foreach port $raw_resets {
    foreach first [flops_fed_by [[$block findBTerm $port] getNet] $names] {
        set qn [[[$block findInst $first] findITerm QN] getNet]
        dict set second_stages $first [lindex [flops_fed_by $qn $names] 0]
        puts "scan: synchronizer [string map {\\ {}} $first] ahead of [string map {\\ {}} [dict get $second_stages $first]]"
    }
}

# CLOCK DOMAINS
# Clock port and unit of a clock net, traced back through buffers and clock gates
proc clock_origin {net} {
    set unit ""
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $unit]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {$unit eq ""} {
            regexp {^([^.]+)\.} [$inst getName] -> unit
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[single_input $inst]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            break
        }
    }
    return [list "" $unit]
}

set domains [dict create]
set clock_units [dict create]
foreach name $names {
    lassign [clock_origin [[[$block findInst $name] findITerm CLK] getNet]] source unit
    if {$source eq ""} {
        puts "scan: the clock of [string map {\\ {}} $name] reaches no port"
        exit 1
    }
    dict set domains $name $source
    dict set clock_units $name $unit
    dict incr domain_sizes $source
}
set block_domains [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [lindex [clock_origin [$iterm getNet]] 0]
        if {[dict exists $domain_sizes $source]} {
            dict set block_domains [$inst getName] $source
        }
    }
}
puts "scan: flops by clock: $domain_sizes"

# CHAIN LENGTHS
# Chain k also passes the blocks that the RTL threads into it. This level's own
# flops are shared out evenly, and the odd ones go to the chains with the
# fewest block flops.
set block_flops {}
for {set k 0} {$k < $chain_count} {incr k} {
    set count 0
    set driver [[[$block findBTerm "scan_out\[$k\]"] getNet] getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
        set inst [$driver getInst]
        incr count [lindex [dict get $block_lengths [[$inst getMaster] getName]] $k]
        set driver [[[$inst findITerm "scan_in\[$k\]"] getNet] getFirstOutput]
    }
    lappend block_flops $count
}
set own_lengths [lrepeat $chain_count [expr {[llength $names] / $chain_count}]]
foreach k [lrange [lsort -integer -indices $block_flops] 0 [expr {[llength $names] % $chain_count - 1}]] {
    lset own_lengths $k [expr {[lindex $own_lengths $k] + 1}]
}

set first_stages [dict keys $second_stages]
set stages [concat $first_stages [dict values $second_stages]]
set first_of [dict create]
dict for {first second} $second_stages {
    if {$second ne ""} {
        dict set first_of $second $first
    }
}

if {[info exists planned_places]} {
    # PLANNED PLACE
    # A flop is planned where the unit in its name or the unit of its clock gate
    # is planned, else where its clock is.
    proc column {place} {
        return [expr {max(0, min($::columns - 1, round($place)))}]
    }
    set places [dict create]
    set unplaced {}
    foreach name $names {
        set unit [dict get $clock_units $name]
        regexp {^([^.]+)\.} $name -> unit
        if {$unit ne ""} {
            if {![dict exists $planned_places $unit]} {
                puts "scan: unit $unit of [string map {\\ {}} $name] has no planned place"
                exit 1
            }
            dict set places $name [dict get $planned_places $unit]
        } elseif {[dict exists $clock_places [dict get $domains $name]]} {
            dict set places $name [dict get $clock_places [dict get $domains $name]]
        } else {
            lappend unplaced $name
        }
    }

    # Synthesis names a unit's output register after the net of this level that it
    # drives, so a flop without a unit on an ungated clock is planned at the mean
    # place of the flops and block pins that its D input is computed from.
    proc source_places {net places} {
        set found {}
        set seen [dict create]
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[dict exists $places [$inst getName]]} {
                lappend found [dict get $places [$inst getName]]
            } elseif {[$master isBlock] && [dict exists $::planned_places [$inst getName]]} {
                lappend found [dict get $::planned_places [$inst getName]]
            } elseif {![$master isSequential] && ![$master isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend pending [$iterm getNet]
                    }
                }
            }
        }
        return $found
    }
    while {[llength $unplaced]} {
        set found [dict create]
        set left {}
        foreach name $unplaced {
            set sources [source_places [[[$block findInst $name] findITerm D] getNet] $places]
            if {[llength $sources]} {
                dict set found $name [expr {[tcl::mathop::+ {*}$sources] / double([llength $sources])}]
            } else {
                lappend left $name
            }
        }
        if {![dict size $found]} {
            puts "scan: [llength $left] flops have no planned place, first [string map {\\ {}} [lindex $left 0]]"
            exit 1
        }
        dict for {name place} $found {
            puts [format "scan: %s planned at column %.2f by its inputs" [string map {\\ {}} $name] $place]
        }
        set places [dict merge $places $found]
        set unplaced $left
    }

    # CHAIN ORDER
    # A chain leaves the last block at its planned place and ends at the port edge,
    # so it takes its flops in planned place from one to the other. The flops of
    # the clock with most flops are dealt out in that order, so that every chain
    # crosses each column once. Each other clock closes one chain as a segment of
    # its own, so that no chain changes clock more than once. A synchronizer's two
    # stages stay together and never border another clock.
    set driver [[[$block findBTerm "scan_out\[0\]"] getNet] getFirstOutput]
    set start_place $port_place
    if {$driver ne "NULL" && [dict exists $planned_places [[$driver getInst] getName]]} {
        set start_place [dict get $planned_places [[$driver getInst] getName]]
    }
    set direction [expr {$start_place > $port_place ? "-decreasing" : "-increasing"}]
    set keyed {}
    foreach name [lsort -dictionary $names] {
        lappend keyed [list [dict get $places $name] $name]
    }
    set items [dict create]
    foreach entry [lsort -real -index 0 $direction $keyed] {
        set name [lindex $entry 1]
        if {[dict exists $second_stages $name] && [dict get $second_stages $name] ne ""} continue
        set item [list $name]
        if {[dict exists $first_of $name]} {
            set item [list [dict get $first_of $name] $name]
        }
        dict lappend items [dict get $domains $name] $item
    }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] 0]

    # A synchronizer pair at either end of a segment moves one place inwards
    proc inner_pairs {items} {
        if {[llength $items] > 1 && [llength [lindex $items 0]] > 1} {
            set items [lreplace $items 0 1 [lindex $items 1] [lindex $items 0]]
        }
        if {[llength $items] > 1 && [llength [lindex $items end]] > 1} {
            set items [lreplace $items end-1 end [lindex $items end] [lindex $items end-1]]
        }
        return $items
    }

    set tails [lrepeat $chain_count {}]
    set k 0
    foreach domain [lsort [dict keys $items]] {
        if {$domain eq $main} continue
        set tail [concat {*}[inner_pairs [dict get $items $domain]]]
        if {$k >= $chain_count || [llength $tail] > [lindex $own_lengths $k]} {
            puts "scan: the [llength $tail] $domain flops fit no chain"
            exit 1
        }
        lset tails $k $tail
        incr k
    }

    for {set k 0} {$k < $chain_count} {incr k} {
        set room($k) [expr {[lindex $own_lengths $k] - [llength [lindex $tails $k]]}]
        set taken($k) 0
        set chain($k) {}
    }
    foreach item [dict get $items $main] {
        set size [llength $item]
        set best -1
        for {set k 0} {$k < $chain_count} {incr k} {
            if {$taken($k) + $size > $room($k)} continue
            set share [expr {($taken($k) + $size) / double($room($k))}]
            if {$best < 0 || $share < $best_share} {
                set best $k
                set best_share $share
            }
        }
        if {$best < 0} {
            puts "scan: no chain has room for [string map {\\ {}} $item]"
            exit 1
        }
        lappend chain($best) $item
        incr taken($best) $size
    }

    set chains {}
    for {set k 0} {$k < $chain_count} {incr k} {
        lappend chains [concat {*}[inner_pairs $chain($k)] [lindex $tails $k]]
    }
} else {
    # CHAIN ORDER
    # Chains are cut from the flops sorted by instance name, so the order stays
    # the same from run to run and neighbouring registers share a chain. A
    # synchronizer's first stage goes just ahead of its second stage, so that its
    # output still feeds that flop alone, and it never ends a chain, where it would
    # drive a port.
    set ordered [lsort -dictionary $names]
    dict for {first second} $second_stages {
        if {$second eq ""} continue
        set ordered [lsearch -all -inline -not -exact $ordered $first]
        set ordered [linsert $ordered [lsearch -exact $ordered $second] $first]
    }
    set chains {}
    set start 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set length [lindex $own_lengths $k]
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        for {set i [expr {$length - 1}]} {$i > 0 && [lindex $chain end] in $first_stages} {incr i -1} {
            if {[lindex $chain $i-1] ni $first_stages} {
                set last [lindex $chain end]
                lset chain end [lindex $chain $i-1]
                lset chain $i-1 $last
            }
        }
        lappend chains $chain
    }
}

# STITCHING
# Chain k continues whatever drives scan_out[k] today. At the top that is the
# last tile's chain. In the tile it is a tie from the RTL, which is removed, and
# the chain starts at scan_in[k]. Every scan_out port then gets a buffer of its
# own, so the last flop keeps its net and the port keeps its name.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set k 0} {$k < $chain_count} {incr k} {
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver [$port_net getFirstOutput]
    set source [[$block findBTerm "scan_in\[$k\]"] getNet]
    set tied [expr {$driver eq "NULL"}]
    for {set trace $driver} {$trace ne "NULL"} {set trace [[[$inst getFirstInput] getNet] getFirstOutput]} {
        set inst [$trace getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set tied 1
            break
        }
        if {![single_input $inst] || [[$inst getFirstInput] getNet] eq "NULL"} break
    }
    if {$driver ne "NULL"} {
        $driver disconnect
    }
    if {$tied && $driver ne "NULL"} {
        set dead [$driver getInst]
        while {$dead ne ""} {
            set input [$dead getFirstInput]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $dead
            set dead ""
            if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
                set dead [[$net getFirstOutput] getInst]
                odb::dbNet_destroy $net
            }
        }
    } elseif {!$tied} {
        set source [odb::dbNet_create $block scan_chain_head_$k]
        $driver connect $source
    }

    set previous $source
    foreach name [lindex $chains $k] {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain_${k}_[incr serial]]
        }
        set previous [$output getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
}

# CHAIN CHECK
# The chains are traced again from the ports through the netlist as it now
# stands. Every scan flop must be met exactly once, with its SE on scan_en.
set visited [dict create]
set lines {}
set lengths {}
set whole_lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set line [list "scan_in\[$k\]"]
    set elements($k) [list [list port "scan_in\[$k\]"]]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set own 0
    set whole 0
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$k\]"} {
                lappend next [list block $inst]
            } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend next [list flop $inst]
            } elseif {[$inst getName] eq "scan_out_buffer_$k"} {
                lappend next [list end $inst]
            }
        }
        if {[llength $next] != 1} {
            puts "scan: chain $k forks or breaks at net [$net getName]"
            exit 1
        }
        lassign [lindex $next 0] kind inst
        if {$kind eq "end"} {
            if {[[[$inst findITerm Y] getNet] getBTerms] ne [list [$block findBTerm "scan_out\[$k\]"]]} {
                puts "scan: chain $k does not reach scan_out\[$k\]"
                exit 1
            }
            break
        }
        set name [$inst getName]
        set key [expr {$kind eq "block" ? "$name $k" : $name}]
        if {[dict exists $visited $key]} {
            puts "scan: [string map {\\ {}} $name] is met twice"
            exit 1
        }
        dict set visited $key $k
        lappend line [string map {\\ {}} $name]
        lappend elements($k) [list $kind $name]
        if {$kind eq "block"} {
            incr whole [lindex [dict get $block_lengths [[$inst getMaster] getName]] $k]
            set net [[$inst findITerm "scan_out\[$k\]"] getNet]
            continue
        }
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            puts "scan: [string map {\\ {}} $name] has its SE off scan_en"
            exit 1
        }
        incr own
        incr whole
        set net [[$inst findITerm QN] getNet]
    }
    lappend line "scan_out\[$k\]"
    lappend elements($k) [list port "scan_out\[$k\]"]
    lappend lines [join $line]
    lappend lengths $own
    lappend whole_lengths $whole
}
foreach name $names {
    if {![dict exists $visited $name]} {
        puts "scan: [string map {\\ {}} $name] is on no chain"
        exit 1
    }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    puts "scan: chains are unbalanced: $lengths"
    exit 1
}
puts "scan: $chain_count chains of $whole_lengths flops, $lengths of them of this level"

# ORDER CHECK
# On the chains as traced, a synchronizer's two stages must follow each other
# between ordinary flops of their own clock. A chain leaves each clock once, and
# with a plan every link stays within the next column.
proc element_domain {element} {
    lassign $element kind name
    if {$kind eq "flop"} {
        return [dict get $::domains $name]
    } elseif {$kind eq "block" && [dict exists $::block_domains $name]} {
        return [dict get $::block_domains $name]
    }
    return ""
}

proc element_place {element} {
    lassign $element kind name
    if {$kind eq "flop"} {
        return [dict get $::places $name]
    } elseif {$kind eq "block"} {
        return [dict get $::planned_places $name]
    }
    return $::port_place
}

set problems {}
set changes_total 0
set widest_total 0
for {set k 0} {$k < $chain_count} {incr k} {
    set changes 0
    set widest 0
    set left {}
    foreach previous [lrange $elements($k) 0 end-1] element [lrange $elements($k) 1 end] {
        set from [string map {\\ {}} [lindex $previous 1]]
        set to [string map {\\ {}} [lindex $element 1]]
        set from_domain [element_domain $previous]
        set to_domain [element_domain $element]
        if {[lindex $element 1] in $first_stages && ([lindex $previous 0] ne "flop"
                || $from_domain ne $to_domain || [lindex $previous 1] in $stages)} {
            lappend problems "chain $k: synchronizer first stage $to follows $from"
        }
        if {[lindex $previous 1] in $first_stages && [lindex $element 1] ne [dict get $second_stages [lindex $previous 1]]} {
            lappend problems "chain $k: synchronizer first stage $from leads into $to"
        }
        if {[dict exists $first_of [lindex $element 1]] && [lindex $previous 1] ne [dict get $first_of [lindex $element 1]]} {
            lappend problems "chain $k: synchronizer second stage $to follows $from"
        }
        if {[dict exists $first_of [lindex $previous 1]] && ([lindex $element 0] ne "flop"
                || $from_domain ne $to_domain || [lindex $element 1] in $stages)} {
            lappend problems "chain $k: synchronizer second stage $from leads into $to"
        }
        if {$from_domain ne "" && $to_domain ne "" && $from_domain ne $to_domain} {
            incr changes
            if {$to_domain in $left} {
                lappend problems "chain $k: returns to $to_domain at $to"
            }
            lappend left $from_domain
        }
        if {[info exists planned_places]} {
            set span [expr {abs([column [element_place $element]] - [column [element_place $previous]])}]
            set widest [expr {max($widest, $span)}]
            if {$span > 1} {
                lappend problems "chain $k: link from $from to $to spans $span columns"
            }
        }
    }
    incr changes_total $changes
    set widest_total [expr {max($widest_total, $widest)}]
    set report "scan: chain $k of [lindex $whole_lengths $k] flops, $changes clock changes"
    if {[info exists planned_places]} {
        append report ", longest link $widest columns"
    }
    puts $report
}
if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    puts "scan: [llength $problems] faults in the chain order"
    exit 1
}
if {[info exists planned_places]} {
    puts "scan: $changes_total clock changes in all, longest link $widest_total columns"
}

# OUTPUTS
set handle [open $result_dir/2_scan.chains w]
puts $handle [join $lines \n]
close $handle
write_verilog $result_dir/2_scan.v
write_db $result_dir/2_scan.odb
