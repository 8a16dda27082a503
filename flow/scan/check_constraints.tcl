set top $::env(TOP)
set sdc $::env(SDC)
set report $::env(REPORT)

# LIBRARIES
# Standard cells are read first so that the session's units are theirs (ps, fF).
# A clock gate held open by SE passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. The sequential
# libraries are read from copies without that condition, so registers behind
# clock gates are timed in shift mode as they are at sign-off.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]
    }
    set source [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_2*]
    set handle [open $source]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy [file dirname $report]/[file tail $source]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLIST
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $top

# CONSTRAINTS
# Every warning while reading counts as a failure, since each one is a query
# that matched nothing or a command that was ignored.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "Error: $message\n"
    }
    return $text
}
set reading [capture [list read_sdc $sdc]]
set setup [capture {check_setup -verbose}]
set slack [capture {report_checks -path_delay min_max -format end -group_path_count 5}]

set log [open $report w]
puts $log "read_sdc $sdc\n$reading"
puts $log "check_setup -verbose\n$setup"
puts $log $slack
close $log

set failures 0
foreach line [split $reading \n] {
    if {[regexp -nocase {warning|error|not found} $line]} {
        puts "constraints: $line"
        incr failures
    }
}
foreach line [split $setup \n] {
    if {[string trim $line] ne ""} {
        puts "check_setup: $line"
        incr failures
    }
}
if {$failures} {
    puts "constraints: $failures problems in $sdc on $top, see $report"
    exit 1
}
puts "constraints: $sdc clean on $top"
