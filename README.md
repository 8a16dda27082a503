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

![Routed tile of run R11: way macros MY R0 MY R0 above the CRC fold](runs/pictures/dedup_tile_final.png)

## Targets and results

Figures come from the runs named in `runs/` and are sign-off's unless marked as flow figures. The
A0 outline is being closed; B0 is scripted (`make layout-b0`, `make signoff-b0`) but not yet built.

| Target | Limit | Measured (A0) | Run |
|---|---|---|---|
| Throughput, four lanes at full rate | 250 blocks per 1,000 cycles | 250 | bench `workload` (R11) |
| Probe round trip without contention | at most 11 cycles | 11 (two registers on every crossbar hop) | bench `round_trip` (R11) |
| Cells, synthesized | about 104,000 (18,000 a tile, 32,000 top) | 105,270 (4 x 18,055 + 33,050) | R11 |
| SRAMs | 24 | 24 (16 + 8) | R03 |
| Die area | tile 17,720 um2, top 100,830 um2 | tile 17,697 um2, top 100,505 um2 | R11, R12 |
| Tile utilization at start of placement | 50% (A0), 56% (B0) | 49.95% (A0); B0 derived at 55.93%, not built | R11 |
| Channels between tiles | at most 12 um | 10.584 um | R02 |
| Setup at SS, 1.0 GHz | WNS >= 0 at sign-off | tile -15.0 ps (4 endpoints, way macro write data); top last signed off in R09 (-333.7 ps) | R11f, R09 |
| Hold at SS and FF | >= 0 | tile +20.7 ps (SS), +1.5 ps (FF); top R09 -257.8 ps (FF) | R11f, R09 |
| Clocks | port registers within 50 ps, clock slew 60 ps at TT | tile 80.2 ps (6 of 1,747 registers over), slew passes; top R09 136.3 ps, 471.4 ps (designed tree not yet signed off) | R11f, R09, R12 |
| Static IR drop | 1.0% tile, 2.0% top | tile 1.20% VSS (R11c passed at 0.88% on the same grid); top 0.76% estimated on a placed top, R09 8.71% with the old grid | R11f, R11c, R09 |
| Power, workload | | tile 16.21 mW (was 25.45 mW before the macro clocks were gated) | R11f |
| Coverage | 90% lines and branches | passes on the R11 RTL | R11 |
| Mutants | 85% of 30, 70% of 20 | passes on the R11 RTL | R11 |

The tile figures are from its sign-off run on the R11f layout, the tile as the committed scripts
build it, ECO stage included (`signoff run signoff/dedup_tile.toml --record`, SIGNOFF OPEN with the
IR row added after the run, 24 checks passing). The top on the R11 netlist was placed and given its
designed clock tree (R12), but its first global route on a congested band took 80 minutes and put
the clock 440 ps beyond the clock stage's estimate, and the stage was stopped; the top's last
sign-off figures are still R09's, on the old netlist and tree. Scan shift passes through all 8
chains of both levels (tile R11c final netlist, top R12 scan netlist). CI (`make test` on a clean
clone) passed in 11 min 45 s.

## Status

The RTL changed after freeze in one revision (R11, reason R07): the slice decide stage is split by
place, every crossbar hop has two registers, the macro clocks run only on access, and the record
arbiter and the reset gates of synthesis were changed so that every simulation of the netlists
resets. A design review of the change is in `doc/design_review.rst`.

Closed in this pass: flow timing equals sign-off's on the same layout (R10); the tile's way read
data no longer detour (setup from -670.7 to -23.0 ps at sign-off, R11); the tile's IR drop is within
its 1.0% share with the new grid; the four-state reset check passes on the synthesized netlists;
the top's scan chains change clock once and never cross more than one column; the top's clock
tree is a designed H-tree balanced on global-route wires (R12 trials: tile pins within 9.1 ps,
port registers within 9.1 ps of the mean); an ECO stage runs on the routed tile; B0 scripts,
B0 sign-off configurations, the pin comparison and the hand-off views are written.

Open (listed in `signoff/pending` where sign-off judges them):
- Tile setup -15.0 ps (4 endpoints of way macro write data), 3 slew pins, port skew 80.2 ps on
  `res_pba`, and IR 1.20% at the clock buffers in the east channel, each with its cause (R11).
- The top on the R11 netlist: its band is congested (placement congestion 1.06, first global route
  80 minutes, clock 440 ps late on global-route wires, R12). Its IR drop, DRC at the new via stacks,
  clocks and slack are therefore not signed off, and its ECO (`make eco-top`) has not run.
- The metadata port paths (md_*) on the routed top were not reported, since the top is not routed.
- Flat timing over both levels was not run in this pass; it needs the routed top.
- B0 is scripted but not built, so its sign-off, the pin comparison on A0 and B0 and the B0 views
  have not run.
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
