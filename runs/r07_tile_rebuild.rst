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
Its first runs on the real database left the detailed route with opens on four nets (two of them
clock nets) and several thousand spacing and minimum-area violations, which the sign-off run of
that layout showed (routing, DRC and LVS failed). Setup had come from -692.0 ps to -470.7 ps after
one round and fell back to -568.4 ps after a second. The stage is therefore kept out of the main
flow (``make eco-tile`` runs it alone), and the layout below is the detailed route with the
threshold-voltage swaps only.

Sign-off
--------

The swap list held 94 same-width swaps. The flow's session that chose them reported -130.9 ps
afterwards, but sign-off's own extraction gives -670.7 ps on the same layout, so that figure of
the flow is not to be trusted on the detoured nets. The full run (``make signoff-tile``) ends
SIGNOFF OPEN with 24 checks passing, among them rtl, equiv, gatesim, routing (0 router
violations), DRC, LVS, crossings, power and mutants::

    open  slack       setup/func/SS -0.67073 ns, u_way2.u_ram/rd_out[112] to res_pba[7]_reg/D; 52 of 6479 endpoints miss
                      hold/func/FF -0.00736 ns, u_insert.stage_tag[36]_reg/QN to entry_words[808]_reg/D; 70 endpoints miss
    open  electrical  slew/func/SS: 76 pins over; worst wire5053/A 0.6168 ns (at most 0.32)
    open  clocks      slew/func/TT: 82.896 ps (at most 60), u_fingerprint.desc_valid_q_reg/CLK; 5 of 2954 pins over
    open  ir          drop/VSS: 1.2083 % (at most 1), 8.46 mV at clkbuf_1_0__f_core_clk (65.826, 60.48)

=====================  ==========================================
Figure                 Value
=====================  ==========================================
Cells as routed        20,661, utilization 52.5%
Setup WNS              -670.7 (SS), -526.8 (TT), -458.0 (FF) ps
Hold WNS               +5.7 (SS), +5.9 (TT), -7.4 (FF) ps
Clock insertion        308.6 (SS), 236.7 (TT), 196.3 (FF) ps
Port registers         within 45.5 ps of the mean (bound 50 ps)
Power, workload        25.45 mW, of which 19.37 mW the way macros
IR drop                1.21% (VSS)
=====================  ==========================================

The four open items are listed in ``signoff/pending``. The IR drop's cause has not been analysed.

The project's own checks were run on the same results: the scan shift simulation on sign-off's
final netlist of the tile passes on all eight chains (369 or 370 flops each), and the design
figures give 20,661 cells with 4.3% SLVT and a register insertion delay of 308.6 ps (SS) spread
over 81.4 ps. Four-state reset simulation and flat timing were not run on this layout.

The ECO stage was developed further on a copy of the R06 layout (flow figures, not sign-off's).
With a full reroute of the signal nets it took setup from -235.3 ps to -132.7 ps at SS, and to
-94.7 ps after threshold-voltage swaps, with hold met at FF (+3.0 ps), but left one M2 spacing
violation at the west edge of ``u_way1.u_ram`` and 59 pins over the slew limit. An incremental
route of the same edits left one violation and -223.4 ps. A second round moved setup by 100 to
200 ps the wrong way. The stage therefore stays out of the main flow. Note also that the SDC sets
no ``set_max_transition``: the 320 ps slew limit is Liberty's default, and the way macro's
library sets 227 ps on its own pins.
