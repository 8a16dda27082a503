R04: testbench, coverage and mutants
====================================

The top-level testbench was written from the specification and runs twelve times, once for each
``+test`` name. All twelve pass on the RTL in signoff's bench check (about 4 s of simulation, 41 s
with the Verilator build). The tile's configuration runs the same bench through ``u_tile0`` to
``u_tile3``.

::

    PASS  bench        16 of 16 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 45 s
    figures: bench_blocks_per_kcycle=250 bench_probe_round_trip_cycles=9

Coverage over all runs is 100% of lines and 99.58% of branches. The one branch not reached is the
test-mode bypass of the reset synchronizer, which only scan test uses. (Before the new tests below,
two arms of the insert stage's equal-tag select, a rewrite of a tag held in way 1 or 2, were not
reached either; the victim sweep reaches them.)

The first mutant run left six survivors. Each got a better test in the bench:

=====================================================  ================================  ==============
Mutant                                                 New test (run)                    Result
=====================================================  ================================  ==============
Oldest-way compare of ways 0 and 1 inverted            every pair of ways as the oldest  caught
                                                       and second oldest, every slice
                                                       (evict)
Queue match of entry 0, way 1, slice 3 stuck at 0      probes of updates still queued,   caught
                                                       every way and entry (evict)
Drain write together with an insert read               inserts meeting queued entries    caught
                                                       at spacings of 1 to 8 (evict,
                                                       backpressure)
Counter-clear edge detector stuck                      clear sweep across an increment   caught
                                                       (counters)
Record queue back-pressure stuck off                   one lane alone with md_rec_ready  caught
                                                       low and two records a block
                                                       (backpressure)
Insert router's reset register stuck at 0              insert burst then a core reset    survives
                                                       at 1 to 12 cycles (core_reset)
=====================================================  ================================  ==============

The bench then caught 29 of 30 mutants over all modules (96.7%, bar 85%) and 20 of 20 in control
logic (100%, bar 70%), in 288 s on eight threads. The router's reset register survives: its stuck output changes the router
for one cycle, two edges after the reset reaches it, and the hop register above each tile is
cleared by its own reset register in that same cycle at every reset of legal length. Shorter
pulses, tried outside the bench, did not show it either. It stays listed as a survivor.

Not run yet: gate-level simulation (signoff's gatesim), which needs the final netlists.
