set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Clock gates have no Liberty function and are left out here. Their models
# are in icg_cells.v.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
        if {[llength $files] != 1} {
            error "cell models: expected one $group $vt Liberty file in $library_dir, found [llength $files]"
        }
        yosys read_liberty -ignore_miss_func [lindex $files 0]
    }
}

yosys write_verilog -noattr $::env(CELL_MODELS)
