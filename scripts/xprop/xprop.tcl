package require json

set view $::env(VIEW)
set work_dir $::env(WORK_DIR)
set script_dir [file dirname [info script]]
set timeout_seconds $::env(TIMEOUT)

proc fail {message} {
    puts "xprop: $message"
    puts "XPROP FAIL"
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

# SOURCES
# The RTL is read from the design file. The netlist view links the top's
# synthesized netlist with the tile's and with cell models from the Liberty.
set models [list $script_dir/../scan_shift/icg_cells.v {*}[glob -nocomplain tb/macros/*.v]]
if {$view eq "rtl"} {
    set design_file $::env(DESIGN)
    if {![file readable $design_file]} {
        fail "$design_file is missing"
    }
    set handle [open $design_file]
    set text [read $handle]
    close $handle
    if {[catch {dict get [json::json2dict $text] files} sources]} {
        fail "$design_file has no readable file list"
    }
} else {
    set sources [list $::env(CELL_MODELS) $::env(TILE_NETLIST) $::env(TOP_NETLIST)]
}
set sources [list {*}$models {*}$sources $script_dir/xprop_tb.sv]
foreach path $sources {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}

# BUILD
file mkdir $work_dir
set start [clock seconds]
set problem [run $work_dir/build.log iverilog -g2012 -s xprop_tb -o $work_dir/xprop.vvp {*}$sources]
if {$problem ne ""} {
    fail "the Icarus build of the $view failed, $problem, see $work_dir/build.log"
}
puts "xprop: $view built in [expr {[clock seconds] - $start}] s"

# SIMULATION
set start [clock seconds]
set problem [run $work_dir/xprop.log vvp -n $work_dir/xprop.vvp]
puts "xprop: $view simulated in [expr {[clock seconds] - $start}] s"

# RESULTS
set handle [open $work_dir/xprop.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
    if {[regexp {(FAIL|first high|never high|checked from)} $line]} {
        puts "$view $line"
    }
}
if {$problem ne ""} {
    fail "the $view simulation failed, $problem, see $work_dir/xprop.log"
}
if {![regexp -line {^XPROP PASS$} $log]} {
    fail "the $view simulation gave no verdict, see $work_dir/xprop.log"
}
puts "XPROP PASS"
