# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
# The tile's timing views are written with ::writing_timing_views set to 1 and
# no driving cell on the clock port, because write_timing_model would count it
# into every arc of the views.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The way macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# LANE INGEST (SOUTH)
set ingest [get_ports {in_tdata* in_tuser* in_tvalid in_tlast}]
set_input_delay {*}$outside -max 450 $ingest
set_input_delay {*}$outside -min 0 $ingest
set_output_delay {*}$outside -max 500 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# CROSSBAR (NORTH)
set requests [get_ports {probe_valid probe_fp* probe_lane* probe_seq* ins_valid ins_fp* ins_pba*}]
set_input_delay {*}$outside -max 300 $requests
set_input_delay {*}$outside -min 0 $requests
# probe_soon leaves the OR of the slot registers above the tile; the plan derives its budget
# from the routed top (Tile port budgets).
set_input_delay {*}$outside -max 320 [get_ports probe_soon]
set_input_delay {*}$outside -min 0 [get_ports probe_soon]
set answers [get_ports {desc_* res_* ins_ready}]
set_output_delay {*}$outside -max 600 $answers
set_output_delay {*}$outside -min 0 $answers

# CONTROL AND EVENTS (SIDES)
# core_rst_n comes from a top register and is sampled like data.
set control [get_ports {lane_stop core_rst_n}]
set_input_delay {*}$outside -max 500 $control
set_input_delay {*}$outside -min 0 $control
set events [get_ports {clear_done ev_*}]
set_output_delay {*}$outside -max 500 $events
set_output_delay {*}$outside -min 0 $events

# SCAN (SIDES)
# Scan ports carry no functional data. A half-period budget keeps every path
# through them checked.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
