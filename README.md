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

![Finished A0 top of run R39 (placement density): four tiles along the south edge, the band above them](runs/pictures/dedup_top_r39_final.png)

## Targets and results

Every figure below is of the current RTL (the coalescer of R33) and the current scripts, and
comes from the run named beside it (records in `runs/`). Figures are sign-off's unless marked as
flow figures; flow figures of a route stage are on its extracted wires, before the ECO stage.
The A0 top's figures are from its first full sign-off (R39, at 7b0b921).

| Level | State | Run |
|---|---|---|
| Tile A0 | signed off: SIGNOFF PASS, 29 checks | R33, again in R37 at 0c57ddb on the tile built again (the committed scripts repeat R18's layout exactly) |
| Tile B0 | SIGNOFF OPEN: slack and electrical open, 27 checks pass | R37 |
| Top A0 | SIGNOFF OPEN, 24 checks pass; slack, electrical, clocks, routing, drc and lvs open: 43 router violations with 9 shorts left by the ECO stage's last route pass, -120.8 ps setup, -8.3 ps hold, 130 slew pins. Its first full sign-off (recorded) gave FAIL only from two pending rows with nothing under them, which were taken out | R39 |
| Top B0 | not finished: route stage ended (39 router violations, -190.8 ps extracted, flow figures); its ECO stage was stopped in its second route pass, so no finished layout and no sign-off | R39 |

| Target | Limit | Measured (A0) | Measured (B0) | Run |
|---|---|---|---|---|
| Throughput, four lanes at full rate | 250 blocks per 1,000 cycles | 250 | 250 (same netlist) | bench `workload`, R33 (A0 tile), R37 (B0 tile) |
| Probe round trip without contention | at most 11 cycles | 11 (two registers on every crossbar hop) | 11 | bench `round_trip`, R33, R37 |
| Cells, synthesized | about 104,000 (18,000 a tile, 32,000 top) | 105,252 (4 x 18,051 + 33,048), 1.2% over | same netlist | R33 |
| SRAMs | 24 | 24 (16 + 8) | 24 | R03 |
| Die area | A0: tile 17,720 um2, top 100,830 um2; B0: tile 15,988 um2, top 93,220 um2 | tile 17,697 um2, top 100,505 um2 | tile 15,830 um2, top 92,297 um2 | R13 |
| Tile utilization at start of placement | 50% (A0), 56% (B0) | 49.95% | 55.93% | R11, R13 |
| Channels between tiles | at most 12 um | 10.584 um | 10.584 um | R35 (floorplan check) |
| Setup at SS, 1.0 GHz | WNS >= 0 at sign-off | tile +5.6 ps; top -120.8 ps on 40 endpoints (TNS -0.78 ns) | tile -62.4 ps on 25 endpoints (TNS -0.42 ns); top -190.8 ps (TNS -10.18 ns) extracted after the route stage's detailed route (flow figure) | R33, R37, R39 |
| Hold at SS and FF | >= 0 | tile +22.9 ps (SS), +6.9 ps (FF); top -8.3 ps (SS, 1 endpoint), -3.9 ps (FF, 6 endpoints), and -1.1 ps output hold in shift mode at FF | tile +20.4 ps (SS), +3.8 ps (FF); top +0.4 ps (SS), -23.5 ps (FF) after the route stage (flow figures) | R33, R37, R39 |
| Clocks | port registers within 50 ps, clock slew 60 ps at TT | tile passes (27.0 ps, 39.5 ps); top: port skew passes, clock slew 61.7 ps at TT on 5 of 9,886 clock pins | tile passes (31.1 ps, 36.8 ps); top after the route stage (flow figure): `core_clk` port registers within 34.4 ps, spread 64.5 ps at SS | R33, R37, R39 |
| Slew, capacitance | kit limits | tile passes; top: 130 pins over 320 ps at SS (worst 632.8 ps), capacitance passes | tile: 2 pins over 320 ps at SS (329.8 ps) | R33, R37, R39 |
| Routing, DRC, LVS | none | tile passes; top: 43 router violations on 34 nets (9 shorts), 17 markers of 4 deck rules at them, 6 shorts in LVS, 0 opens | tile passes; top: 39 router violations after the route stage (flow figure) | R33, R37, R39 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.612% VDD, 0.478% VSS (again in R36 with the tile's sources from the current top grid); top 0.861% VDD, 1.157% VSS | tile 0.683% | R33, R36, R37, R39 |
| Power, workload | | tile 16.21 mW; top 79.5 mW (each tile counted at its own run's 16.21 mW; record macros from typical-only views, an estimate) | tile 16.62 mW | R33, R37, R39 |
| Kept pins, A0 against B0 | identical | tile: 331 of 331 identical on the final layouts, 349 north pins not judged (`runs/pins_dedup_tile.txt`); top: 1,602 of 1,602 identical on the clock-stage databases (`runs/pins_dedup_top.txt`) | | R35 |
| Coverage | 90% lines and branches | top 100% lines, 99.6% branches; tile passes | B0 tile 100%, 100% | R33, R37 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | B0 tile 29 of 30, 19 of 20 | R33, R37 |

The A0 tile's figures are from `signoff run signoff/dedup_tile.toml` on the tile built again from
the committed scripts in R33, which repeats R18's layout and figures exactly; R37 built it again
on a new build machine at commit 0c57ddb, with the same figures, and sign-off gave SIGNOFF PASS
again. The B0 tile's are from `make OUTLINE=B0 final-tile views-tile-b0` and `signoff run
signoff/dedup_tile_b0.toml --record` in the project's build folder (R37, commit 0c57ddb). The
A0 top's are from `make eco-top final-top` and `signoff run signoff/dedup_top.toml --record` in
the project's build folder (R39, commit 7b0b921); the B0 top's are flow figures of its route
stage (R39).

CI (`.ci/run`, which calls `make test`, on a clean clone with an empty HOME) passed on commit
16dcaf5 in 19 min 27 s.

## Status

The RTL changed after freeze in three revisions: R11 (reason R07) split the slice decide stage
by place, put two registers on every crossbar hop, ran the macro clocks only on access and
changed the record arbiter and the reset gates of synthesis; R17 (reason R14) registered the
record grant, the record read data and the counter read at both ends of the band and kept each
lane's copies of its control registers apart; R33 (fault D5) mended the coalescer's take at an
idle close. Design reviews of the changes are in `doc/design_review.rst`. The top's shift SDC
gives the scan clock at `reg_clk` a clock of its own, `scan_reg_clk`, so that every path between
the two trees carries the SoC's 20 ps port skew, as in func mode. These changes were laid out by
new runs of both levels (R33 to R39), not by an ECO; no ECO patch or metal change exists.

In place: flow timing equals sign-off's on the same layout (R10); the four-state reset check
passes on the synthesized netlists, on the A0 tile's and the B0 tile's final netlists (R33,
R37); scan shift passes through all eight chains of both tiles' final netlists; the top's scan
chains change clock once and never cross more than one column; the top's clock tree is a
designed H-tree with a delay chain ahead of every clock gate, and its clock nets are routed
before the signal nets; an ECO stage runs on the routed database of both levels in sessions one
after another; the top's repair keeps its buffers out of the channels between the tiles; the
top's grid feeds each record macro through a strap pair of its own, 6 um from its pin edge, and
keeps the band's stacks off the macros (31917d6).

Open (listed in `signoff/pending` where sign-off judges them):
- Tile B0 (R37): setup -62.4 ps at SS on 25 endpoints (TNS -0.42 ns), all from `probe_soon`
  into the four way clock gates' enables and the way macros' addresses and chip enables; 2 slew
  pins (329.8 ps and 329.5 ps at SS) on nets that the ECO stage's reroute lengthened after its
  slew repair. B0's placer puts the select's first gates below the macros beside the insert FIFO,
  so `probe_soon` runs down a channel and back; the same paths keep 37 to 92 ps in A0. A fence,
  two moves of those cells and the pick synthesized apart were tried and each cost more
  elsewhere than it gained (R27, R30). The B0 tile's ECO stage does not repeat from one build to
  the next: R35, R37's first build, R37's second and R38 read -58.6, -60.0, -62.4 and -58.6 ps
  at sign-off (R38 not recorded; the record holds R37's second build).
- Top A0 (R39, current RTL and grid): finished and signed off once, with `--record`. Open in
  `signoff/pending`, with R39's figures: setup -120.8 ps at SS on 40 endpoints (TNS -0.78 ns),
  worst the result hop from `result_launch_valid[15]_reg` into lane 3's `result_pba[0]_reg`,
  then slice 3's slot state into `probe_seq[7]_reg` (-104.0 ps); hold -8.3 ps at SS
  (`md_rec_ready` into the record queue's output register) and -3.9 ps at FF on 6 endpoints
  (`control_lane_stop[1]` into lane 1's stop request), and -1.1 ps output hold in shift mode at
  FF; 130 slew pins at SS (worst 632.8 ps, loads of one placement buffer); clock slew 61.7 ps at
  TT on 5 clock pins; 43 router violations on 34 nets with 9 shorts, which the ECO stage's third
  and last route pass left (its second left 6 on 8 nets, and the stage keeps the last pass, not
  the best one), and at them 17 markers of 4 deck rules and 6 LVS shorts. All but one of the
  violations lie in one spot, x 297.5 to 299.9 um, y 163.1 to 185.0 um. IR drop (0.861% VDD,
  1.157% VSS) and the other checks pass. No ECO has run on the finished layout.
- Top B0 (R39): not finished. The route stage's detailed route ended after its 17 iterations
  with 39 violations (13 shorts); its extracted wires read -190.8 ps at SS (TNS -10.18 ns), worst
  `result_launch_valid[12]_reg` into lane 0's result clock gate, and hold -23.5 ps at FF (flow
  figures). Its ECO stage was stopped in its second route pass; no B0 top layout is finished
  and `dedup_top_b0` has no sign-off and no pending row.
- Both tops' failing registers outside the port registers and clock gates launch paths with
  setup slack to spare: on R34's route-stage database all 55 such endpoints (33 of them
  `probe_fp` registers, clocked about 140 ps before the slice registers that feed them) had at
  least their miss plus 10 ps on their outgoing paths (scratch analysis, not sign-off). Clocking
  them later after the route stage's repair (20 registers, 38 buffers, then hold repair) read
  -49.3 ps on the repair's estimate and -116.0 ps after the full reroute, against -91.3 ps
  without it, so the route stage does not do it (R37); a later clock set in the clock stage has
  not been tried. 202 of R34's 265 failing endpoints were port registers, mostly the metadata
  insert slots.
- A weakness of the tile's timing models: they hold one delay for each arc, so the top alone sees
  less than the spread between early and late delays inside the tile (R18's tile at SS: the
  clock-to-output of `desc_lba[21]` spans 429.9 to 503.1 ps, the model holds 470.3 ps). Flat
  timing read hold on the hop from tile 3 35 ps worse than the top alone (R24).
- Cells synthesized are 105,252, 1.2% over the plan's 104,000 (R33).
- The router's reset-register mutant survives (its effect is masked by the skid buffer's reset
  register at every legal reset length, without a proof); it stays listed.
- Views of the tops, the top's pin comparison on final layouts and release 1.0 have not run.
- The project's own checks on the finished A0 top (`make final-checks`, R39): the floorplan
  checks, scan shift through all eight chains of both levels' final netlists, the four-state
  check and the figures check pass. `check-flat-timing` fails: timed flat over the top and its
  four tiles on sign-off's parasitics, func setup reads -120.8 ps at SS as the top alone does,
  but TNS -6.84 ns, since tile-internal endpoints count too (slice 3's slot state into tile 3's
  way 0 clock gate, -67.0 ps); hold reads -35.7 ps at SS (TNS -9.50 ns) and -14.1 ps at FF
  (TNS -1.90 ns), against -8.3 and -3.9 ps for the top alone; the worst flat hold is
  `md_rec_ready` into the record queue's output register, and the tile crossings read -30.2 ps
  (`desc_*`) and -31.1 ps (`res_*`) at SS; the tiles' input budgets are over at `probe_soon`,
  `probe_*` and `ins_*` (latest 488.9 ps against 300 ps). The pin comparison (`check-pins`)
  needs the B0 top's final layout and has not run.
- `runs/signoff.csv` holds the A0 top's figures of R39 and none of the B0 top. The B0 top's
  first full sign-off must be run with `--record`, and its misses listed in `signoff/pending`
  from that run; until then its verdict is FAIL.
- `make signoff` has not run from its start to its end on a clean checkout. In the project's
  build folder, on the sources of 7b0b921, its A0 tile step gives SIGNOFF PASS (R38) and its A0
  top step SIGNOFF OPEN (R39); its B0 top step runs the B0 top's ECO stage and finish first
  (about five hours) and then a sign-off with no pending rows, so `make signoff` ends by failing
  and naming at least `signoff-top-b0`.

Signed off: the A0 tile. Nothing else is.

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
| `make signoff` | Sign-off of both levels in A0 and in B0, then the project's own checks and the pin comparison; each step runs whatever an earlier one gave, and the target fails at the end, naming the steps, where a stage stopped, an own check failed or a verdict is FAIL or ERROR (OPEN exits 0, as `signoff` does) |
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
