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
set first_stages [dict keys $second_stages]
set base [expr {[llength $ordered] / $chain_count}]
set extra [expr {[llength $ordered] % $chain_count}]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$base + ($k < $extra)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    for {set i [expr {$length - 1}]} {$i > 0 && [lindex $chain end] in $first_stages} {incr i -1} {
        if {[lindex $chain $i-1] ni $first_stages} {
            set last [lindex $chain end]
            lset chain end [lindex $chain $i-1]
            lset chain $i-1 $last
        }
    }
    if {[lindex $chain end] in $first_stages} {
        puts "scan: chain $k can only end on a synchronizer first stage"
        exit 1
    }
    lappend chains $chain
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
for {set k 0} {$k < $chain_count} {incr k} {
    set line [list "scan_in\[$k\]"]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set own 0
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
        if {$kind eq "block"} {
            set net [[$inst findITerm "scan_out\[$k\]"] getNet]
            continue
        }
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            puts "scan: [string map {\\ {}} $name] has its SE off scan_en"
            exit 1
        }
        incr own
        set net [[$inst findITerm QN] getNet]
    }
    lappend line "scan_out\[$k\]"
    lappend lines [join $line]
    lappend lengths $own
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
puts "scan: $chain_count chains of $lengths flops of this level"

# OUTPUTS
set handle [open $result_dir/2_scan.chains w]
puts $handle [join $lines \n]
close $handle
write_verilog $result_dir/2_scan.v
write_db $result_dir/2_scan.odb
