# CLOCKS
# The tester applies one shift clock at both clock ports. Each port gets a clock
# of its own, so that paths between the two trees carry the SoC's 20 ps skew
# budget between the ports, as in functional mode.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_reg_clk}]
set_clock_uncertainty -setup 50 -from [get_clocks scan_clk] -to [get_clocks scan_reg_clk]
set_clock_uncertainty -setup 50 -from [get_clocks scan_reg_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -hold 28 -from [get_clocks scan_clk] -to [get_clocks scan_reg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks scan_reg_clk] -to [get_clocks scan_clk]

# MODE
# Shift mode: every flop takes its scan input and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The record macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# TESTER PORTS
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
