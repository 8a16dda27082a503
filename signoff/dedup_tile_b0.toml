include = "signoff/dedup_tile.limits.toml"
design = "designs/dedup_tile.json"

[files]
synth = "build/b0/dedup_tile/1_synth.v"
odb = "build/b0/dedup_tile/8_final.odb"
gds = "build/b0/dedup_tile/8_final.gds"

# B0 floorplans the A0 scan-inserted netlist again in the shorter outline. Outline and the
# crossbar pins on the north edge move, so they are compared by the pin comparison instead.
[frozen]
start = "build/dedup_tile/2_scan.v"
keep = ["ports", "logic"]
reason = "B0 takes the A0 netlist into a new outline; repair may size and buffer, and the crossbar pins may slide along the north edge"

# B0 OUTLINE
# The strip of 16.47 um that raises the starting utilization from 50% to 56% leaves a die
# of 113.40 x 139.59 um (15,830 um2). The goal allows 1% over it, as A0's does.
[[goal]]
figure = "die_area_um2"
max = 15988

[[mode]]
name = "func"
sdc = ["constraints/dedup_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dedup_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# TILE PORT BUDGETS
# Derived in the specification (Tile port budgets) from the rule that every signal between
# tiles passes one top register placed near the receiving tile.
[[timing.port]]
name = ["in_tdata*", "in_tuser*", "in_tvalid", "in_tlast"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["in_tready"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["probe_valid", "probe_fp*", "probe_lane*", "probe_seq*", "ins_valid", "ins_fp*", "ins_pba*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["probe_soon"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["desc_*", "res_*", "ins_ready"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["lane_stop", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["clear_done", "ev_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the scan ports and ties the outputs low"
