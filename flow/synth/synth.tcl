yosys -import

set design_json $::env(DESIGN_JSON)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {L R} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]
    }
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# Kept out: flops without a scan twin and the platform's own exclusions
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*} {
    lappend dont_use -dont_use $pattern
}

# RTL
set files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]
set slang_args [list --top $top --ignore-assertions]
foreach block $hardened_blocks {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Each unit has its own reset register, placed beside the ports it gates.
# Synthesis would merge them into one flop far from the east-edge ports.
setattr -set keep 1 c:*reset_q

# Each lane keeps its own copy of the idle limit and the command pulses, and
# each slice its own counter clear. Merged, one flop would drive all four columns
# of the band, into the idle compare and the counters' clock gates.
setattr -set keep 1 c:*.idle_limit_q c:*.flush_q c:*.clear_q

# A hardened block is instantiated as a plain cell, since the netlist readers
# downstream take no parameters and the block is built with its defaults.
foreach block $hardened_blocks {
    set dump [tee -q -s result.string dump t:$block]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$block
    }
}

# GENERIC SYNTHESIS
# Adders are not mapped to the kit's full-adder cells, whose carry chains are
# slow at the slow corner. They are built as Kogge-Stone prefix trees instead.
# State machines keep the encoding that the RTL gives them. Recoding made the pending queue's
# two-bit fresh-way register one-hot, and the proof against the RTL then paired the one-hot
# bits with the RTL's binary ones and failed on every register that the queue match feeds.
synth -top $top -flatten -noabc -nofsm -latches error -extra-map +/choices/kogge-stone.v
opt -purge

# SYNCHRONOUS RESETS
# No kit flop has a reset pin. Left in the logic, a reset was folded by ABC into
# the AND of a register bit with its own inverse (u_record_arbiter.credit), which
# stays unknown in a four-state simulation. Every reset that comes straight from
# a register is therefore mapped to an AND2 or OR2 at the flop's D input before
# ABC runs. Resets that synthesis merged with a data condition (res_pba zeroed on
# a miss) stay in the logic, since a fixed gate would sit on their late input.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_SDFF_P??_} 01
select -set flop_outputs {t:$_DFF_P_} {t:$_SDFF_P??_} %u {%co1:+[Q]} w:* %i
select -set registered_resets @flop_outputs {%co1:+[R]} {t:$_SDFF_P??_} %i
techmap -map [file dirname [info script]]/sync_reset_map.v @registered_resets

# FLOPS
# Name each flop after the register bit it holds, so that equivalence and scan
# chains can refer to RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt

# LOGIC MAPPING
set constraints $result_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use
opt_clean -purge

# CLEANUP
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# CHECKS
check -assert -mapped

# OUTPUTS
write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v

foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
set report [tee -q -s result.string stat {*}$liberty_args]
set counts [dict create cells 0 flops 0 {clock gates} 0 LVT 0 RVT 0 {macros and blocks} 0]
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\w+)$} $report] {
    if {[regexp {_ASAP7_75t_([LR])$} $cell -> vt]} {
        dict incr counts ${vt}VT $count
        dict incr counts cells $count
        if {[string match DFF* $cell]} {
            dict incr counts flops $count
        } elseif {[string match ICG* $cell]} {
            dict incr counts {clock gates} $count
        }
    } elseif {$cell ni {cells wires ports}} {
        dict incr counts {macros and blocks} $count
        dict incr counts cells $count
    }
}
set handle [open $result_dir/1_synth.stat w]
puts $handle $report
dict for {kind count} $counts {
    puts $handle [format "%-18s %6d" $kind $count]
}
close $handle
