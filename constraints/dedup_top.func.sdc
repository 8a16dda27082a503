# CLOCKS
# The SoC divides reg_clk from core_clk, and their rising edges meet on every
# second core edge, so the two are timed together with no exception.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 2000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]
# Paths between the clocks also carry the SoC's 20 ps skew budget between the
# two clock ports.
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 50 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks reg_clk] -to [get_clocks core_clk]

# MODE
# Functional mode holds scan shift and the reset synchronizer bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# LANES (SOUTH)
set lane_inputs [get_ports {s*_axis_tdata* s*_axis_tuser* s*_axis_tvalid s*_axis_tlast}]
set_input_delay {*}$core_outside -max 400 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s*_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s*_axis_tready]

# METADATA ENGINE (EAST)
set metadata_inputs [get_ports {md_rec_ready md_ins_valid md_ins_fp* md_ins_pba*}]
set_input_delay {*}$core_outside -max 650 $metadata_inputs
set_input_delay {*}$core_outside -min 0 $metadata_inputs
set metadata_outputs [get_ports {md_rec_valid md_rec_lane* md_rec_data* md_ins_ready}]
set_output_delay {*}$core_outside -max 650 $metadata_outputs
set_output_delay {*}$core_outside -min 0 $metadata_outputs

# AXI4-LITE (WEST, REG_CLK)
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$reg_outside -max 900 $axil_inputs
set_input_delay {*}$reg_outside -min 0 $axil_inputs
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$reg_outside -max 900 $axil_outputs
set_output_delay {*}$reg_outside -min 0 $axil_outputs

# RESETS (WEST)
# The raw resets are asynchronous and reach only the first stage of their
# synchronizers. Their delay from the port is bounded by one core period, and
# hold is not checked because the synchronizer resolves any arrival. OpenSTA
# applies a path delay only from a clocked start, so each reset port also gets
# a zero input delay on its synchronizer's clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# SCAN (WEST)
# Scan ports carry no functional data. A half-period budget keeps every path
# through them checked.
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
