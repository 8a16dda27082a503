R07: tile rebuilt without state-machine recoding, ECO on the routed tile
========================================================================

The first full sign-off run of the tile (on the R06 layout) failed its ``rtl`` check on 152
registers: ``res_hit``, ``res_pba``, the insert stage's distances, merged valid bits and match
vector, and ``u_queue.fresh_way_q``. The proof against the RTL had paired registers of different
meaning. Yosys had taken the queue's two-bit ``fresh_way_q`` for a state machine, because its next
value is a mux of constants once the design is flat, and recoded it one-hot into four flops named
``fresh_way_q[0]`` to ``fresh_way_q[3]``. Every register that the queue match feeds then differed.
Synthesis now runs with state machines left as written (``synth -nofsm``). The tile comes to 18,100
cells (was 18,252) and the top to 31,936, so the four tiles and the top give 104,336.

The tile was then taken through the whole flow again, from floorplan to GDS, with no other change
to its scripts. Placement and the clock tree gave the same figures as before within a few ps, but
detailed routing did not:

=====================  ===============  =============  =============
Point                  SS setup (ps)    SS TNS (ps)    FF hold (ps)
=====================  ===============  =============  =============
Clock tree             -20.5            -20.5          +5.2
Global route           -675.8           -75,119        -25.1
After two repairs      -754.2           -37,873        +2.8
Detailed route         -692.0           -35,483        -7.4
=====================  ===============  =============  =============

Cause
-----

The worst paths start at way macro read data. ``u_way2.u_ram`` (MY, pins on its east edge) feeds
``_23280_``, which the placer put in the west channel at x = 34.2 um. No horizontal layer below M5
crosses the middle macro pair, so the net runs round it: 86 fF and 819 ps of wire. The placer
estimates that net as a straight 39 um, which is why placement and the clock tree still met timing.
In the R06 layout the same logic happened to stay in its own channel, and only one such path
remained (-79.8 ps after threshold-voltage swaps).

Two fixes were tried at global route and dropped:

- The cells that take read data were held beside their macro pins through global placement. The
  global route then overflowed and setup fell to -1,598.9 ps, because the queue words and the
  match vector now had to reach both channels.
- The same cells were fenced to their own channel and the logic below the macros. The placer
  treats a fence as exclusive and stopped (GPL-0301, 511% utilization in the fences).

The lasting fix is in the floorplan: the way pairs must face the logic that merges them, or the
merge must move below the macros with only the per-way compare left in each channel. That is for
the next pass.

ECO
---

A scripted ECO stage (``flow/dedup_tile/eco.tcl``) works on the routed database with the extracted
parasitics: electrical and setup repair, hold repair, legalization of the new and resized cells
only, new wires for the touched nets, and an incremental detailed route.
