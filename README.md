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

![Routed tile of run R13: way macros MY R0 MY R0 above the CRC fold](runs/pictures/dedup_tile_final.png)

## Targets and results

Figures come from the runs named in `runs/` and are sign-off's unless marked as flow figures. The
A0 outline is being closed; B0's tile is built and signed off OPEN (R13), its top is not yet
signed off.

| Target | Limit | Measured (A0) | Measured (B0) | Run |
|---|---|---|---|---|
| Throughput, four lanes at full rate | 250 blocks per 1,000 cycles | 250 | same netlist | bench `workload` (R13 tile sign-off) |
| Probe round trip without contention | at most 11 cycles | 11 (two registers on every crossbar hop) | same netlist | bench `round_trip` (R13) |
| Cells, synthesized | about 104,000 (18,000 a tile, 32,000 top) | 105,270 (4 x 18,055 + 33,050) | same netlist | R11 |
| SRAMs | 24 | 24 (16 + 8) | 24 | R03 |
| Die area | A0: tile 17,720 um2, top 100,830 um2; B0: tile 15,988 um2, top 93,220 um2 | tile 17,697 um2, top 100,505 um2 | tile 15,830 um2, top 92,297 um2 | R13 |
| Tile utilization at start of placement | 50% (A0), 56% (B0) | 49.95% | 55.93% | R11, R13 |
| Channels between tiles | at most 12 um | 10.584 um | 10.584 um | R02, R13 |
| Setup at SS, 1.0 GHz | WNS >= 0 at sign-off | tile -14.6 ps (3 endpoints into the result registers); top -158.4 ps routed, before its ECO (flow figure on extracted wires), last signed off in R09 (-333.7 ps) | tile -70.0 ps (10 endpoints, probe input to a way clock gate) and -9.1 ps at `res_valid`; top -206.1 ps on the global route after repair (flow figure) | R13, R14, R09 |
| Hold at SS and FF | >= 0 | tile +21.6 ps (SS), +6.1 ps (FF); top +2.9 ps (SS), -17.0 ps (FF) routed, before its ECO (flow figure), R09 -257.8 ps (FF) | tile +6.9 ps; top -29.8 ps (FF, global route, flow figure) | R13, R14, R09 |
| Clocks | port registers within 50 ps, clock slew 60 ps at TT | tile passes; top R09 136.3 ps, 471.4 ps (designed tree not yet signed off on a routed top) | tile passes | R13, R09 |
| Slew, capacitance | kit limits | tile passes | tile: 9 scan-enable pins over 320 ps | R13 |
| Static IR drop | 1.0% tile, 2.0% top | tile 1.20% VSS (delay chains of the tree in the east channel); top 0.76% estimated on a placed top, R09 8.71% with the old grid | tile 1.04% VSS | R13, R09 |
| Power, workload | | tile 16.21 mW | tile 16.42 mW | R13 |
| Kept pins, A0 against B0 | identical | tile: 331 identical, 349 north pins not judged (`runs/pins_dedup_tile.txt`); top: 1,602 identical on the clock-stage databases (`runs/pins_dedup_top.txt`) | | R13, R14 |
| Coverage | 90% lines and branches | passes | passes | R13 |
| Mutants | 85% of 30, 70% of 20 | passes | passes | R13 |

The tile figures are from its sign-off run on the R13 layout, the tile as the committed scripts
build it, ECO stage included (`signoff run signoff/dedup_tile.toml --record`, run again in R14 on
the same layout: SIGNOFF OPEN with 26 checks passing, the same figures); the B0 tile's are from
`signoff run signoff/dedup_tile_b0.toml --record` (R13, SIGNOFF OPEN with 26 checks passing, the
frozen netlist and equivalence to A0's among them).

The top on the R11 netlist (R14, flow figures): repair now keeps its buffers out of the channels
between the tiles, which took A0 from -278.1 ps (R13) to -110.4 ps at SS on the global route after
repair (TNS -71,604 to -33,860 ps); B0 reads -206.1 ps (TNS -5,924 ps). A0's detailed route ended
with 7 violations for the ECO stage and reads -158.4 ps at SS (TNS -39,341 ps) and -17.0 ps of hold
at FF on its extracted wires, `core_clk` mean 837.8 ps with a spread of 75.0 ps and port registers
within 24.1 ps, `reg_clk` 814.6 ps; 856 pins are over a slew or capacitance limit. The top's ECO,
final stage and sign-off had not finished at this record (B0's detailed route was still running),
so its last sign-off figures are still R09's, on the old netlist and tree. Scan shift passes through all 8 chains of
both levels (tile R11c final netlist, top R12 scan netlist). CI (`make test` on a clean clone)
passed in 14 min 21 s (R14, commit a78f861).

## Status

The RTL changed after freeze in one revision (R11, reason R07): the slice decide stage is split by
place, every crossbar hop has two registers, the macro clocks run only on access, and the record
arbiter and the reset gates of synthesis were changed so that every simulation of the netlists
resets. A design review of the change is in `doc/design_review.rst`.

Closed: flow timing equals sign-off's on the same layout (R10); the tile's way read data no
longer detour (R11); the four-state reset check passes on the synthesized netlists; the top's scan
chains change clock once and never cross more than one column; the top's clock tree is a designed
H-tree, and its clock nets are routed before the signal nets, which keeps the tree's figures on
the global route (R13: mean 787.4 ps, spread 77 ps, where a joint route gave 1,006 ps and 286 ps);
the tile's port registers and slew pass (R13: route-stage clock corrections, ECO sizing on
extracted slew); an ECO stage runs on the routed database of both levels; the top's repair keeps
its buffers out of the channels between the tiles (R14); the kept pins are identical in A0 and B0
(tile on its final layouts, top on its clock-stage databases).

Open (listed in `signoff/pending` where sign-off judges them):
- Tile A0 setup -14.6 ps on 3 endpoints into the result registers, and IR 1.20% at the tree
  builder's delay chains in the east channel (R13). A skew buffer on the result gate gained 10 ps
  on those paths but the rebuilt tile signed off worse (-38.7 ps, 4 slew pins) and was dropped (R14).
- Tile B0: setup -70.0 ps (probe input to a way clock gate), 9 scan-enable slew pins on one long
  net, IR 1.04%.
- The top on the R11 netlist: A0 routed at -158.4 ps (flow, before its ECO), B0 at -206.1 ps on
  the global route after repair (R14). The worst paths are probe registers placed over the
  neighbouring tile, a result hop from one end of the die to the other, and RTL paths that cross
  the band in one cycle (the record arbiter's credit to lane 1's read enable, 310 um; lane 1's
  read valid to the metadata record slots). Detailed routing, ECO and sign-off of both tops, the metadata port paths (md_*),
  flat timing over both levels, the hand-off views and the release have not run on R14.
- Cells synthesized are 105,270, 1.2% over the plan's 104,000, from the launch registers and the
  reset gates (plan, Cell budget).
- The router's reset-register mutant survives (its one-cycle effect is masked by the hop
  register's reset at every legal reset length); it stays listed.

Nothing is signed off.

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
