set level $::env(LEVEL)
set netlist $::env(NETLIST)
set chain_file $::env(CHAINS)
set work_dir $::env(WORK_DIR)
set cell_models $::env(CELL_MODELS)
set script_dir [file dirname [info script]]
set chain_count 8
set timeout_seconds $::env(TIMEOUT)

proc fail {message} {
    puts "scan shift: $message"
    puts "SCAN FAIL"
    exit 1
}

# Run under the time limit, return the reason for a failure or nothing
proc run {log args} {
    if {![catch {exec timeout $::timeout_seconds {*}$args >& $log} result options]} {
        return ""
    }
    set code [lindex [dict get $options -errorcode] end]
    if {$code eq "124"} {
        return "timed out after $::timeout_seconds s"
    }
    return "exit status $code"
}

# Chains in shift order, one line each from scan_in[k] to scan_out[k]
proc read_chains {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[llength $lines] != $::chain_count} {
        fail "$path has [llength $lines] lines, expected $::chain_count"
    }
    set chains {}
    set number 0
    foreach line $lines {
        set tokens [regexp -all -inline {\S+} $line]
        set k [llength $chains]
        incr number
        if {[llength $tokens] < 3 || [lindex $tokens 0] ne "scan_in\[$k\]" || [lindex $tokens end] ne "scan_out\[$k\]"} {
            fail "$path line $number is not a chain from scan_in\[$k\] to scan_out\[$k\]"
        }
        lappend chains [lrange $tokens 1 end-1]
    }
    return $chains
}

# Flops and tile instances of one module, by master name
proc read_instances {path module} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set inside 0
    set found 0
    set instances [dict create scan {} plain {} tiles {}]
    foreach line $lines {
        if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
            set inside [expr {$name eq $module}]
            set found [expr {$found || $inside}]
            continue
        }
        if {!$inside || ![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master name]} continue
        set name [string trimleft $name \\]
        if {[string match SDF*_ASAP7_75t_* $master]} {
            dict lappend instances scan $name
        } elseif {[string match DFF*_ASAP7_75t_* $master]} {
            dict lappend instances plain "$name ($master)"
        } elseif {$master eq "dedup_tile"} {
            dict lappend instances tiles $name
        }
    }
    if {!$found} {
        fail "$path holds no module $module"
    }
    return $instances
}

# Every scan flop of the module stands exactly once on the chains, and the
# chains name no other cell.
proc check_census {path module chains} {
    set instances [read_instances $path $module]
    set plain [dict get $instances plain]
    if {[llength $plain]} {
        fail "$module has [llength $plain] flops without scan, first [lindex $plain 0]"
    }
    set listed [dict create]
    foreach chain $chains {
        foreach element $chain {
            if {[string match u_tile* $element]} continue
            if {[dict exists $listed $element]} {
                fail "$element is on the chains of $module twice"
            }
            dict set listed $element 1
        }
    }
    set flops [dict get $instances scan]
    foreach name $flops {
        if {![dict exists $listed $name]} {
            fail "scan flop $name of $module is on no chain"
        }
        dict unset listed $name
    }
    if {[dict size $listed]} {
        fail "the chains of $module name [dict size $listed] cells that are not its scan flops, first [lindex [dict keys $listed] 0]"
    }
    puts "scan shift: $module has [llength $flops] scan flops, every one on a chain"
    return [dict get $instances tiles]
}

# INPUTS
set sources [list $cell_models $script_dir/icg_cells.v {*}[glob -nocomplain tb/macros/*.v]]
set inputs [list $netlist $chain_file {*}$sources]
if {$level eq "dedup_top"} {
    set tile_netlist $::env(TILE_NETLIST)
    set tile_chain_file $::env(TILE_CHAINS)
    lappend inputs $tile_netlist $tile_chain_file
    set sources [linsert $sources end $tile_netlist]
}
lappend sources $netlist $script_dir/scan_shift_tb.sv
foreach path $inputs {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
foreach tool {verilator timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}

# CHAIN FLOPS
# Every chain is expanded to its flops in shift order, as references from the
# testbench. At the top a tile token stands for that tile's chain of the same
# number.
proc flop_reference {scope name} {
    return "dut.$scope\\$name .QN"
}

set chains [read_chains $chain_file]
set flops {}
if {$level eq "dedup_tile"} {
    check_census $netlist dedup_tile $chains
    foreach chain $chains {
        set references {}
        foreach name $chain {
            lappend references [flop_reference "" $name]
        }
        lappend flops $references
    }
} else {
    set tile_chains [read_chains $tile_chain_file]
    check_census $tile_netlist dedup_tile $tile_chains
    set tiles [lsort [check_census $netlist dedup_top $chains]]
    if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
        fail "dedup_top holds tile instances {$tiles}, expected u_tile0 to u_tile3"
    }
    for {set k 0} {$k < $chain_count} {incr k} {
        set chain [lindex $chains $k]
        if {[lsort [lsearch -all -inline -glob $chain u_tile*]] ne $tiles} {
            fail "chain $k of dedup_top does not pass every tile exactly once"
        }
        set references {}
        foreach name $chain {
            if {$name in $tiles} {
                foreach tile_flop [lindex $tile_chains $k] {
                    lappend references [flop_reference $name. $tile_flop]
                }
            } else {
                lappend references [flop_reference "" $name]
            }
        }
        lappend flops $references
    }
}

file mkdir $work_dir
set handle [open $work_dir/chain_flops.svh w]
set lengths {}
set starts {}
set position 0
foreach references $flops {
    lappend lengths [llength $references]
    lappend starts $position
    incr position [llength $references]
}
puts $handle "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $lengths {, }]};"
puts $handle "localparam int CHAIN_START \[$chain_count\] = '{[join $starts {, }]};"
puts $handle "wire \[$position-1:0\] chain_flops;"
set position 0
foreach references $flops {
    foreach reference $references {
        puts $handle "assign chain_flops\[$position\] = $reference;"
        incr position
    }
}
close $handle

# BUILD
# Verilator fills every flop with a random value at the start, so a broken
# chain cannot pass by showing the reset state.
set defines [expr {$level eq "dedup_top" ? "-DTOP_LEVEL" : ""}]
set start [clock seconds]
set problem [run $work_dir/build.log verilator --binary -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique {*}$defines \
    +incdir+$work_dir --top-module scan_shift_tb -Mdir $work_dir/obj -o scan_shift_tb {*}$sources]
if {$problem ne ""} {
    fail "the Verilator build failed, $problem, see $work_dir/build.log"
}
puts "scan shift: built in [expr {[clock seconds] - $start}] s"

# SHIFT
set start [clock seconds]
set problem [run $work_dir/shift.log $work_dir/obj/scan_shift_tb +verilator+rand+reset+2 +verilator+seed+1]
puts "scan shift: simulated in [expr {[clock seconds] - $start}] s"

# RESULTS
set handle [open $work_dir/shift.log]
set log [read $handle]
close $handle
set passed 0
foreach line [split $log \n] {
    if {[regexp {^chain (\d+): .*, (PASS|FAIL)$} $line -> k verdict]} {
        if {[regexp {from position (\d+)} $line -> first]} {
            regexp {^dut\.(.*)\\(.*) \.QN$} [lindex $flops $k $first] -> scope name
            regsub {from position \d+} $line "& ($scope$name)" line
        }
        puts "$level $line"
        incr passed [expr {$verdict eq "PASS"}]
    }
}
if {$problem ne ""} {
    fail "the simulation failed, $problem, see $work_dir/shift.log"
}
if {$passed != $chain_count || ![regexp -line {^SCAN PASS$} $log]} {
    fail "$passed of $chain_count chains passed, see $work_dir/shift.log"
}
puts "SCAN PASS"
