include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.power.toml"]
design = "designs/dedup_top.json"
# The top holds four tiles flat for the layout checks, about 120,000 cells in all: every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/dedup_top/1_synth.v"
odb = "build/dedup_top/8_final.odb"
gds = "build/dedup_top/8_final.gds"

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

# The tile's views are written from its routed database, one corner a session.
[[macro]]
name = "dedup_tile"
lef = "build/dedup_tile/views/dedup_tile.lef"
gds = "build/dedup_tile/8_final.gds"
lib = { slow = "build/dedup_tile/views/dedup_tile_ss.lib", typical = "build/dedup_tile/views/dedup_tile_tt.lib", fast = "build/dedup_tile/views/dedup_tile_ff.lib" }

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
