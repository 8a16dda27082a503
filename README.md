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

Figures come from the runs named in `runs/`, and are sign-off's, from the full runs of the routed
tile (`make signoff-tile`, R07) and of the routed top (`make signoff-top`, R09).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four lanes at full rate | 250 blocks per 1,000 cycles | 250 | bench `workload` (R04, R07) |
| Probe round trip without contention | at most 11 cycles | 9 | bench `round_trip` (R04, R07) |
| Cells, all levels | about 104,000 | 104,336 synthesized (4 x 18,100 + 31,936); 125,264 as routed (4 x 20,661 + 42,620), 1.20 of the plan | R07, R09 |
| SRAMs | 24 | 24 (16 + 8) | R03 |
| Setup at SS, 1.0 GHz | WNS >= 0 at sign-off | tile -670.7 ps (52 endpoints); top -333.7 ps (1,763 endpoints) | R07, R09 |
| Hold at SS and FF | >= 0 | tile +5.7 ps (SS), -7.4 ps (FF); top -238.7 ps (SS), -257.8 ps (FF) | R07, R09 |
| Clocks | port registers within 50 ps, clock slew 60 ps at TT | tile 45.5 ps, 82.9 ps; top 136.3 ps, 471.4 ps | R07, R09 |
| Clock insertion at SS | | tile 308.6 ps; top core_clk 900.9 ps, reg_clk 725.8 ps (flow figures) | R07, R09 |
| Tile utilization at start of placement | 50% (A0), 56% (B0) | 49.92% (A0); B0 not built | R07 |
| Channels between tiles | at most 12 um | 10.584 um | R02 |
| SLVT share | at most 25% of cells | tile 4.3%, top 0.8%, engine 3.1% as routed | R07, R09 |
| Static IR drop | 1.0% tile, 2.0% top | tile 1.21% (VSS); top 6.04% (VDD), 8.71% (VSS) at modelled bumps | R07, R09 |
| Power, workload | | tile 25.45 mW (19.3 mW of it the way macros' stated power); top 156.43 mW with the four tiles | R07, R09 |
| DRC | no class beyond a stock block's | tile clean; top 404 markers at the power grid's via stacks | R07, R09 |
| Coverage | 90% lines and branches | tile run 100% and 100%; top run 100% lines, 99.6% branches | R07, R09 |
| Mutants | 85% of 30, 70% of 20 | tile run 100%, 95%; top run 96.7%, 100% | R07, R09 |

## Status

The RTL is frozen at this pass. Later changes to `rtl/` are made only to fix a listed defect.

Closed: specification, reference model and Murphi models, full RTL at `QUEUE_DEPTH` 8, testbench
with twelve runs, constraints for `func` and `shift` at both levels, synthesis, scan insertion,
floorplan, power grid and placement of both levels. Both levels are routed to GDS and have had a
full sign-off run. The tile's run ends SIGNOFF OPEN: 24 checks pass (among them rtl, equiv, gatesim,
routing, DRC and LVS, crossings, power and mutants) and four are open in `signoff/pending`. The
top's run passes equiv, rtl, gatesim, bench, coverage, mutants, routing, LVS, power and the
constraint checks, and six of its checks are open (R09).

Open:
- Tile setup (-670.7 ps), slew (76 pins), clock slew (5 pins) and IR drop (1.21%). Way read data
  that the placer puts in the far macro channel is routed round the middle macro pair (R07). The
  floorplan must change, and the ECO stage (`make eco-tile`) is not yet clean enough for the main
  flow.
- Top clock tree. On routed wires `core_clk` spreads over 327 ps and arrives 175 ps after
  `reg_clk`, which gives the top's setup (-333.7 ps) and hold (-257.8 ps) misses, its port skew
  and its clock slew. The tree builder leaves the 509 ungated registers on leaves up to 200 um
  wide. The tree must be built and balanced on global-route wires (a trial is recorded in R09),
  and the top is routed without repair until it is.
- Top IR drop (6.04% VDD, 8.71% VSS against 2.0%) and 404 DRC markers at the power grid's M5 to
  M8 via stacks in the band.
- The tile's route stage will run again under `make`, because the shared route script changed
  after it ran. A rerun of that stage in a scratch folder gave the same slack and the same
  parasitics (SPEF equal but for its date).
- Cells as routed are 125,264, 1.20 of the planned 104,000. Both levels grow from synthesis
  through scan insertion, the clock stages and repair (R09).
- Flat timing over both levels (`make check-flat-timing`) fails: setup -670.6 ps and hold
  -267.6 ps in func mode at SS, and every tile's input budgets are over (R09).
- B0 outline and the A0/B0 pin comparison.
- The router's reset-register mutant survives (its one-cycle effect is masked by the hop
  register's reset at every legal reset length); it stays listed.
- Four-state simulation of the synthesized netlists fails on an X-pessimism artefact, listed in
  `signoff/pending`.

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
| `make layout` | Both levels to GDS (tile through clock tree, route and fill; top after the tile) |
| `make views` | The tile's hand-off views: abstract LEF and one timing model a corner, with its mean clock arrival |
| `make bumps-top` | Writes the top's bump sites for the IR analysis (`signoff/dedup_top.power.toml`) from its power grid |
| `make signoff` | The full sign-off run of the tile, then of the top, then the project's own checks on their results |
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
