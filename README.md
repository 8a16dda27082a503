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

![Placed tile, macros MY R0 MY R0 in the north, CRC fold in the south](runs/pictures/dedup_tile_place.png)

## Targets and results

Figures come from commit 41f9c4a and the runs named in `runs/`. The RTL has changed since only by
one register at the top (commit f5c3aca, run R05), which the bench figures include. Placement figures are
at SS with ideal clocks, so they are estimates until the clock tree and routing are done.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lanes at full rate | 250 blocks per 1,000 cycles | 250 | bench `workload` (R04) |
| Probe round trip without contention | at most 11 cycles | 9 | bench `round_trip` (R04) |
| Cells, all levels | about 104,000 | 105,498 synthesized (4 x 18,252 + 32,490), 113,182 placed (4 x 19,235 + 36,242) | R01, R03 |
| SRAMs | 24 | 24 (16 + 8) | R03 |
| Setup at SS, 1.0 GHz | WNS >= 0 at sign-off | placed: tile +5.5 ps, top +1.9 ps alone; flat estimate -266.9 ps, from a wrong tile model and a path since fixed | R02, R03, R05 |
| Hold at SS and FF | >= 0 | not run (no clock tree yet) | |
| Tile utilization at start of placement | 50% (A0), 56% (B0) | 49.98% (A0); B0 not built | R02 |
| Channels between tiles | at most 12 um | 10.584 um | R02 |
| SLVT share | at most 25% of cells | 0.2% (placed) | R02, R03 |
| Static IR drop | 1.0% tile, 2.0% top | not run | |
| Coverage | 90% lines and branches | 100% lines, 99.58% branches | R04 |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 100% | R04 |

## Status

Closed: specification, reference model and Murphi models, full RTL at `QUEUE_DEPTH` 8, testbench
with twelve runs, constraints for `func` and `shift` at both levels, synthesis, scan insertion
(eight chains a level, tile chains threaded through the top), floorplan, power grid and placement of
both levels within 5% of the period.

In progress: the tile is routed with no router violations and has a GDS (R06), at -81.7 ps of
setup at SS and -5.3 ps of hold at FF by the flow's own figures; its ECO and first full sign-off run
are next. The project's own checks
exist and run on the current netlists: scan shift through every chain (passes at both levels),
the four-state reset simulation (passes on RTL; the synthesized netlists fail on an X-pessimism
artefact listed in `signoff/pending`), design figures and flat timing (estimates until routing).

Open: routing, GDS, the hand-off views and the first full sign-off run of each level; the top's
clock tree and routing; the B0 outline and the A0/B0 pin comparison; `make signoff`. Nothing is
signed off. The router's
reset-register mutant survives (its one-cycle effect is masked by the hop register's reset at every
legal reset length); it stays listed.

## Use

The tools come with the machine image: Yosys, OpenROAD and OpenSTA, Verilator, Icarus, KLayout,
the flow scripts and ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`, which
the project needs and does not contain. Only SIGNOFF PASS from `signoff` counts as signed off.
`rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | The CI gate: lock, design, bench, mutants and coverage; the tile through placement with its floorplan check; `signoff run --early` on both levels |
| `make place` | Both levels through placement, with the floorplan checks |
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
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts |
| `designs/`, `signoff/` | sign-off design files, configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |
