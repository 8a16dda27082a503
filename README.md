# Bahada-DDE

Bahada-DDE is the inline block-deduplication engine of an all-flash array controller. Four host
lanes deliver write data as AXI4-Stream, 256 bits a beat, in 512-byte blocks. Each block is folded
into a CRC-64/ECMA-182 fingerprint and looked up in one of four index slices (256 buckets of four
ways each, in way macros), with a queue of pending updates that every later probe sees. Runs of hits
with contiguous addresses leave as extent references and misses as new-block records on the
metadata engine's port. Control and counters are on AXI4-Lite.

The engine is hardened in ASAP7 at 1.0 GHz as two levels: the partition `dedup_tile` (one lane's
fingerprint unit and one slice, four `fakeram_256x128`), placed four times, and the top `dedup_top`
(crossbars, reorder buffers, coalescers, record queues in eight `fakeregfile_64x64`, registers).

![Routed A0 top of run R34 (route-stage database, placement density): four tiles along the south edge, the band above them](runs/pictures/dedup_top_r34_routed.png)

## Targets and results

Figures come from the runs named in `runs/` and are sign-off's unless marked as flow figures. The
A0 outline is being closed: the tile is signed off (R18, SIGNOFF PASS). The top's R17 netlist
is routed on the signed-off tile's views (R24) and its route-stage database was run through
sign-off's checks without its ECO stage and without the deck's DRC (not a sign-off run): setup,
hold, slew, one clock leaf and 32 router violations are open; its ECO stage ran to its end on
it and left 15 router violations, so it wrote no database (R28). Both tops were built again with
a designed balance of every clock gate (R31, flow figures). B0's tile went through its ECO stage and was signed off
on the result (R25, SIGNOFF OPEN: setup and slew open; hold, routing, DRC, LVS and IR pass);
after four attempts to close it (R27, R30) it stays the B0 tile.

| Target | Limit | Measured (A0) | Measured (B0) | Run |
|---|---|---|---|---|
| Throughput, four lanes at full rate | 250 blocks per 1,000 cycles | 250 | same netlist | bench `workload` (R13 tile sign-off) |
| Probe round trip without contention | at most 11 cycles | 11 (two registers on every crossbar hop) | same netlist | bench `round_trip` (R13) |
| Cells, synthesized | about 104,000 (18,000 a tile, 32,000 top) | 105,252 (4 x 18,051 + 33,048) | same netlist | R33 |
| SRAMs | 24 | 24 (16 + 8) | 24 | R03 |
| Die area | A0: tile 17,720 um2, top 100,830 um2; B0: tile 15,988 um2, top 93,220 um2 | tile 17,697 um2, top 100,505 um2 | tile 15,830 um2, top 92,297 um2 | R13 |
| Tile utilization at start of placement | 50% (A0), 56% (B0) | 49.95% | 55.93% | R11, R13 |
| Channels between tiles | at most 12 um | 10.584 um | 10.584 um | R02, R13 |
| Setup at SS, 1.0 GHz | WNS >= 0 at sign-off | tile +5.6 ps (R18); top -228.4 ps on 375 endpoints, route-stage database without its ECO (R24, checks run with `--only`); R32 route stage -146.9 ps, ECO repair -57.0 ps (flow and resizer figures, ECO not finished); R34 (mended coalescer, R33's global route routed in detail) -146.1 ps on 264 endpoints on the route-stage database, sign-off's checks with `--only`; its ECO repair -48.0 ps (resizer figure, ECO not finished) | tile -68.7 ps on 24 endpoints, all `probe_soon` into way clock gate enables and way macro addresses; outputs pass (R25, after the ECO stage); top -220.9 ps on the route stage's extraction, -62.8 ps after its ECO repair (flow and resizer figures, R32, ECO not finished) | R18, R24, R25, R32, R34 |
| Hold at SS and FF | >= 0 | tile +22.9 ps (SS), +6.9 ps (FF) (R18); top -12.0 ps (SS), -14.2 ps (FF, 118 endpoints) (R24); R34 route stage -15.6 ps (SS), -5.6 ps (FF); shift mode between the two trees +48.3 / +49.3 ps (SS), +22.1 / -5.6 ps (FF) | tile +24.2 ps (SS), +6.7 ps (FF) (R25); top -24.6 ps (FF, route stage, flow figure, R32) | R18, R24, R25, R32 |
| Clocks | port registers within 50 ps, clock slew 60 ps at TT | tile passes (27.0 ps, 39.5 ps); top: port registers 37.7 ps, clock slew 102.0 ps on 20 pins of one leaf (fails) | tile passes (31.3 ps, 37.8 ps) | R18, R24, R25 |
| Slew, capacitance | kit limits | tile passes; top 732 slew pins and 3 capacitance pins, left for its ECO | tile: 2 pins over 320 ps (344.7 ps at SS) (R25) | R18, R24, R25 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.612% VDD, 0.478% VSS; top 0.971% (R24); R34 4.36% VDD, 5.96% VSS at the record macros (fails; grid back at 1 um in 184c2f8, not laid out) | tile 0.685% (R25) | R18, R24, R25 |
| Power, workload | | tile 16.21 mW; top 78.8 mW (the tiles counted with their own runs' power) | tile 16.64 mW (R25) | R18, R24, R25 |
| Kept pins, A0 against B0 | identical | tile: 331 identical, 349 north pins not judged, R18 A0 against R25 B0 final layouts (`runs/pins_dedup_tile.txt`); top: 1,602 identical on the clock-stage databases (`runs/pins_dedup_top.txt`) | | R25, R14 |
| Coverage | 90% lines and branches | passes (top 100% lines, 99.6% branches) | passes | R33 |
| Mutants | 85% of 30, 70% of 20 | passes (29 of 30, 20 of 20) | passes | R33 |

The A0 tile figures are from `make views-tile` and `signoff run signoff/dedup_tile.toml --record`
in the project's build folder (R18 run 2): SIGNOFF PASS with 28 checks passing and none pending.
The B0 tile's are from `signoff run signoff/dedup_tile_b0.toml` on R25's database after its ECO
stage (`make OUTLINE=B0 final-tile views-tile-b0`, commit fa9ff5a, built in a scratch worktree and
copied into the project's build folder, whose stamps match the committed scripts), run there with
`--record`: SIGNOFF OPEN with 27 checks passing (routing with no violation, LVS, DRC, IR, clocks,
the frozen netlist and equivalence to A0's among them) and slack and electrical open on the
pending list.

The A0 top (R24, commit 39e874f): the R17 netlist was built with `make route-top` on R18's tile
views and routed in detail (18 iterations, 32 violations left for the ECO stage). Its
route-stage database was finished in a scratch worktree and run through sign-off with every
check but the function checks, the deck's DRC and the lock (`--only`, so no sign-off): IR
(0.971%), port skew, structure, equivalence and the RTL match pass; setup -228.4 ps, hold
-14.2 ps at FF, 732 slew pins, one clock leaf at 102 ps of slew and the router's violations (8
shorts in LVS) remain. Flat timing over this top and the R18 tile fails in every mode and
corner (func SS -228.4 ps setup, -46.9 ps hold; the tiles' probe and insert inputs arrive up to
487 ps after their clock against 300 ps). The metadata outputs meet their budget (+70.6 ps setup,
+42.0 ps hold at FF); the inputs miss (-54.9 ps into a slot clock gate, -16.4 ps hold). The ECO
stage ran on a copy of this layout (R28, commit 99b65c6, the stage command that `make eco-top`
gives): its threshold-voltage swaps read -70.6 ps on 15 endpoints (resizer figure), and its
three route passes ended at 18, 10 and 15 violations, so the stage failed and no ECO database of
the top exists.

R33 (commit 01a4bfb and after): the coalescer now takes a block that meets an expired idle time
at its own edge (design review D5; the bench's `idle_edge` cases fail on the previous coalescer
and pass), and the top's shift SDC gives `reg_clk` a scan clock of its own with the 20 ps port skew
between the two trees. The change is laid out by a new run of both levels, not by an ECO, so no ECO
patch or metal change exists. The A0 tile, built again from the committed scripts, repeats R18
and gives SIGNOFF PASS again. The A0 top on the new netlist reached its global route (-55.2 ps after
repair, flow figure); its detailed route, the B0 tile's ECO stage and the B0 top did not run, so
neither top layout of the new RTL exists yet and the figures of R24 and R32 above are of the
previous coalescer.

R34 (commit 0ed5b20, `runs/r34_top_route_ir.rst`): R33's global route of the A0 top was routed in
detail (-146.1 ps extracted, 49 router violations) and its route-stage database run through
sign-off's checks in a scratch worktree without the function checks, the deck's DRC and the lock
(`--only`, no sign-off): setup -146.1 ps, hold -15.6 ps (SS) and -5.6 ps (FF), 381 slew pins, clock
slew 80.9 ps at TT on 10 pins, 48 router violations and 13 shorts, and IR 4.36% (VDD) and 5.96%
(VSS) at the record macros, which fails: the grid of 8f53c4c took out the stacks within 3.5 um of
both edges of the 8.36 um wide record macros. The grid stage is back at 1 um (184c2f8); the top on
that grid passed its placement and clock stages and has not been routed. Shift-mode hold between
the two clock trees: +48.3 and +49.3 ps at SS, +22.1 and -5.6 ps at FF (the -5.6 ps is the func
mode's worst hold path, `control_lane_stop[1]` to lane 1's stop request, which the ECO stage's
hold repair takes). Scan shift and the four-state reset check pass on that netlist; flat timing
fails (func SS -146.1 ps setup, -50.3 ps hold). The ECO stage on it (repair -48.0 ps, resizer
figure) was stopped in its first route pass, and the B0 tile's ECO stage failed again at its
third route pass (4 nets, 3 violations), so there are no B0 tile views of the current scripts and
no B0 top.

CI (`make test` on a clean clone) passed on commit 2bb450d in 30 minutes, beside a layout run at 4 threads.

## Status

The RTL changed after freeze in one revision (R11, reason R07): the slice decide stage is split by
place, every crossbar hop has two registers, the macro clocks run only on access, and the record
arbiter and the reset gates of synthesis were changed so that every simulation of the netlists
resets. A second revision (R17, reason R14) registers the record grant, the record read data and
the counter read at both ends of the band and keeps each lane's copies of its control registers
apart in synthesis. A third (R33, fault D5) mends the coalescer's take at an idle close. Design reviews of both changes are in `doc/design_review.rst`.

Closed: flow timing equals sign-off's on the same layout (R10); the tile's way read data no
longer detour (R11); the four-state reset check passes on the synthesized netlists and on the A0
tile's final netlist (R18; scan outputs are left to the scan shift check, which passes through
that netlist's eight chains); the top's scan
chains change clock once and never cross more than one column; the top's clock tree is a designed
H-tree, and its clock nets are routed before the signal nets, which keeps the tree's figures on
the global route (R13: mean 787.4 ps, spread 77 ps, where a joint route gave 1,006 ps and 286 ps);
the tile's port registers and slew pass (R13: route-stage clock corrections, ECO sizing on
extracted slew); an ECO stage runs on the routed database of both levels, its sessions one
after another (the top's ran to its end and left 15 router violations, R28); the top's repair keeps its buffers out of the channels between the
tiles (R14); the kept pins are identical in A0 and B0 (tile on its final layouts, top on its clock-stage databases); the tile's IR drop passes with a
strap pair inside each channel row end, and its ECO stage buffers the widest net of a path that
swaps and sizes leave failing (R18).

Open (listed in `signoff/pending` where sign-off judges them):
- Tile B0 (R25, after its ECO stage): setup -68.7 ps on 24 endpoints, every one the `probe_soon`
  input into a way clock gate's enable or a way macro's address; outputs, hold, routing, DRC,
  LVS and IR pass; 2 slew pins (344.7 ps). The same paths keep 37 to 92 ps in A0 (R18). B0's
  placer puts the select's first gates (the insert read) below the macros beside the insert FIFO,
  so `probe_soon` runs down a channel and back to the gates (452 ps from the pin to way 0's
  enable against 303 ps in A0, R27). A fence for that logic and two ways of moving its cells
  after global placement were tried and dropped: each changed the rest of the layout by more
  than it gained (-82.3 and -85.3 ps on the extracted route stage against R25's -62.4 ps, R27).
  The pick on `probe_soon` synthesized as a module of its own (R30) kept the function (proved
  equivalent) but remapped the whole tile: B0 read -117.2 ps on the extracted route stage, its
  worst paths moved to `probe_valid`, and A0 fell from -49.9 to -110.3 ps, so it was dropped.
  After these four attempts R25 stays the B0 tile, listed with its figure, and the B0 hand-off
  goes on from it; B0's ways 0 and 1 also miss on their read side there (-10.6 and -44.8 ps at
  R25's global route), so a gate enable without `probe_soon` would not close it alone.
- Top A0 (R24, R17 netlist on R18's tile views, route-stage database): setup -228.4 ps (TNS
  -9.85 ns), hold -14.2 ps at FF, 732 slew pins, 32 router violations, one gated record read
  clock leaf of 110 um (102 ps of slew at TT). The global route after one repair pass read
  -96.6 ps; the router lengthened the result hops into the lane registers (a placement buffer
  driving 72.9 fF, lane 3 clocked 121 ps before the launch register) and the probe hops from the
  slices' slot state (a 42.8 fF final net). Its ECO stage (threshold-voltage swaps and route
  passes round the violations) ran to its end on a copy of it, its sessions one after another
  (R28): swaps read -70.6 ps on 15 endpoints (resizer figure), and the three route passes left
  15 violations, so the stage failed and no ECO database exists. Eleven of them are M6 spacings
  to the band's supply stacks along three record macros' west edges and four lie at a tap
  column under an M5 strap in slice 0's crossbar selects, the places of R24's; their causes are
  in the power grid and the floorplan. Flat timing fails (func SS -228.4 ps setup, -46.9 ps hold on the
  descriptor hop from tile 3 into lane 3's reorder buffer). Receivers fenced over their tiles
  were tried and not used (R26: -331.1 ps at global route against -96.6 ps). R31 built the top
  again with a delay chain ahead of every clock gate, which brings each gate up to the latest of
  its column (the gates' means had lain 90 ps apart at SS on R24's extracted wires), and with the
  record macros moved off the strap pairs: `core_clk`'s spread on the global route fell from
  102.7 to 59.5 ps, but the route stage read -188.7 ps extracted (TNS -14.0 ns, hold -29.0 ps at
  FF, 688 slew pins, flow figures) and left 230 router violations, most of them at the record
  macros' pin edges, which the move had put on strap pairs. The macros are back in place and the
  grid stage now takes out the supply stacks within 1 um of a record macro's edge (8b7d2e9; 3.5 um from R33): on
  that grid the route stage's global route read -67.8 ps (TNS -1.40 ns, hold -8.1 ps at FF)
  after its repair pass and full reroute, against R24's -96.6 ps. The ECO stage now takes every
  move at the top (94743a2), since the slew class is what the reroute after repair leaves. R32
  routed that global route in detail: -146.9 ps extracted (TNS -7.34 ns, hold -27.6 ps at FF,
  481 slew pins, flow figures) and 132 router violations, none at R28's sites (71 in the
  crowded rows south of lane 1's record macros, the rest M6 at the stacks that the grid keeps
  over the low macros 2.7 um inside their pin edges). Its ECO stage's repair read -57.0 ps on 19
  endpoints and hold -1.1 ps (resizer figures); its first route pass left 33 violations, its second
  went from 122 to 1,358 in its 19th iteration and was stopped, so no ECO database exists. The worst path is the result
  hop from tile 3 to lane 0's result gate: -23.0 ps on the global route, -146.9 ps extracted,
  116 ps of it in the routed wires of lane 0's result select, which placement put at the middle
  of its inputs, 100 to 160 um east of lane 0's registers, in those crowded rows; the derates
  cost about 69 ps on that hop, since the band's delay chains lie below each column's tap. A weakness: the tile's timing models hold one delay for each arc, so the top alone sees less
  than the spread between early and late delays inside the tile. On R18's tile at SS (sign-off's
  netlist, parasitics and constraints, no load) the clock-to-output of `desc_lba[21]` spans
  429.9 ps (min) to 503.1 ps (max); the model holds 470.3 ps, which the top's 5% derates take to
  446.5 and 493.5 ps. Flat timing read hold on the hop from tile 3 35 ps worse than the top
  alone (R24).
- Top B0 on R25's tile views (R32, rebuilt from its grid stage with the scripts of 9a62b9e):
  -78.5 ps (TNS -3.54 ns, hold -2.8 ps at FF) after its repair pass and full reroute; routed in
  detail, -220.9 ps extracted (TNS -10.8 ns, hold -24.6 ps at FF) with 15 router violations
  (R31, before the grid change: 359), M6 at the stacks over the low record macros as in A0. Its
  ECO stage's repair read -62.8 ps on 37 endpoints (resizer figure); its second route pass left 26
  violations on 27 nets and its third was stopped. The worst path is A0's, tile 3 to lane 0. Not signed off.
- Views of both revisions, the top's pin comparison on final layouts and release 1.0 have not
  run; the tile's kept pins are identical on R18's A0 and R25's B0 final layouts (make check-pins-tile).
- Cells synthesized are 105,018 (4 x 18,051 + 32,814, R17), 1.0% over the plan's 104,000.
- The router's reset-register mutant survives (its effect is masked by the skid buffer's reset
  register at every legal reset length, without a proof); it stays listed.

The A0 tile is signed off (R18, again on R33's rebuild). Nothing else is. The A0 top of the
current RTL has been routed only to its route stage (R34), on a grid that fails IR; the top on the
current grid and the B0 top of the current RTL have not been routed.

## Use

The tools come with the machine image: Yosys, OpenROAD and OpenSTA, Verilator, Icarus, KLayout,
the flow scripts and ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`, which
the project needs and does not contain. Only SIGNOFF PASS from `signoff` counts as signed off.
`rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | The CI gate: lock, design, bench, mutants and coverage; the tile through placement with its floorplan check; `signoff run --early` on both levels |
| `make place` | Both levels through placement, with the floorplan checks |
| `make layout` | Both levels to GDS (tile through clock tree, route, ECO and fill; top after the tile) |
| `make layout-b0` | The B0 revision of both levels, from the A0 scan netlists, in `build/b0` |
| `make views` | Hand-off views of A0 and B0: GDS, netlists, the tile's LEF and Liberty for SS, TT and FF, SPEF, SDC |
| `make check-pins` | Compares every kept pin of A0 and B0 at both levels |
| `make bumps-top` | Writes the top's bump sites for the IR analysis (`signoff/dedup_top.power.toml`) from its power grid |
| `make signoff` | Sign-off of both levels in A0 and in B0, then the project's own checks and the pin comparison |
| `make model` | The two Murphi models and the reference model's self test |
| `make check-scan-tile check-scan-top check-xprop check-figures` | The project's own checks |

Stages rerun only when the content of their inputs changes (`flow/stage.py`). Outputs go to
`build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench and own macro models |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | CRC vectors written by `tests/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, route, ECO and finish scripts |
| `designs/`, `signoff/` | sign-off design files, configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |
