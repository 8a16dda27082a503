# The SoC's bumps stay where they are when the north edge moves south, so A0's feed points serve
# B0 too. The highest lie at y = 182.5 um, on the M9 straps that end at B0's core edge near 182.8 um.
include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.power.toml"]
design = "designs/dedup_top.json"
# The top holds four tiles flat for the layout checks, about 120,000 cells in all: every tool gets
# three times its usual time.
patience = 3
# The register clock is divided from the core clock by the SoC and is synchronous to it, so
# paths between the two are timed, not synchronized. In shift mode one scan clock drives both
# ports, named scan_reg_clk at reg_clk.
related_clocks = [["core_clk", "reg_clk"], ["scan_clk", "scan_reg_clk"]]

[files]
# B0 keeps the A0 synthesized netlist and takes it into its own outline.
synth = "build/dedup_top/1_synth.v"
odb = "build/b0/dedup_top/8_final.odb"
gds = "build/b0/dedup_top/8_final.gds"

# Every top port keeps its place in B0, which the pin comparison checks on the layouts.
[frozen]
start = "build/dedup_top/2_scan.v"
keep = ["ports", "logic"]
reason = "B0 takes the A0 netlist into an outline whose north edge lies 16.47 um further south; repair may size and buffer"

# B0 OUTLINE
# The north edge moves south by the tile's strip of 16.47 um, which leaves a die of
# 498.31 x 185.22 um (92,297 um2). The goal allows 1% over it, as A0's does.
[[goal]]
figure = "die_area_um2"
max = 93220

[[mode]]
name = "func"
sdc = ["constraints/dedup_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The B0 tile's views are written from its routed database, one corner a session, and its own
# B0 run must pass.
[[macro]]
name = "dedup_tile"
lef = "build/b0/dedup_tile/views/dedup_tile.lef"
gds = "build/b0/dedup_tile/8_final.gds"
lib = { slow = "build/b0/dedup_tile/views/dedup_tile_ss.lib", typical = "build/b0/dedup_tile/views/dedup_tile_tt.lib", fast = "build/b0/dedup_tile/views/dedup_tile_ff.lib" }
report = "build/signoff/dedup_tile_b0/report.json"

# Scan ports carry no function in func mode; a bound keeps every endpoint timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL threads the tile chains and the top's own flops join them later"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.u_sync.first_stage_reg"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_sync.u_sync.first_stage_reg"]
modes = ["func"]
reason = "asynchronous register reset, asserted at once and released through a two-flop synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits [1:0] are ignored and no writable register has a bit above 15 (interface specification, AXI4-Lite and register map)"
