R21: B0 tile routed again (enables at the channel mouths)
=========================================================

Since R15 the B0 tile's route stage stopped at its overflow check: both channel copies of a
queue entry's clock gate hung on one repair buffer in the east channel, and the enable's global
route crossed the middle macro pair on 58 edges without tracks (R18). The B0 layout signed off
so far was R13's. This record gives the fix, the two runs that followed and the sign-off of the
routed B0 tile on its route-stage database. The runs are the flow's own (``make OUTLINE=B0
final-tile``) at 4 threads, from the A0 scan netlist of R13, which B0 keeps.

Changes
-------

* Clock stage (``flow/dedup_tile/clock.tcl``): a gate with copies in both channels and none
  above the macros gets a held ``BUFx6f`` at each channel's mouth below the macros on its
  enable, which drives that channel's copies. Six queue entry gates qualify in B0 and none in
  A0, whose gates with copies in both channels also have one above the macros (checked on A0's
  placement, so A0's clock stage is unchanged).
* Route stage (``flow/lib/route.tcl``): detailed routing now starts from a global route with at
  most five edges one track short, none without tracks. B0's route left one edge one track
  short in its north rows (21 nets on 20 tracks at (42.75, 133.38) um) and routed clean. A
  report with 60 edges (R18), with one edge short by two, or with an entry that does not parse
  stops the stage, as tried on those inputs.
* B0 repairs with A0's margins again (30 ps setup, 20% slew). They were dropped in R15 because
  the extra repair left one-track overflows that the old check refused.
* ECO stage (``flow/lib/eco.tcl``): the slew sizing of drivers no longer picks clock buffers.
  In run 2 it resized ``delaybuf_30_core_clk`` (``BUFx12f`` to ``BUFx24``), a new layout on a
  clock net, and the stage stopped on its own rule.

Runs
----

==========================================  ======================  ======================
B0 tile, SS setup / FF hold (flow figures)  Run 1 (no margins)      Run 2 (margins)
==========================================  ======================  ======================
Clock stage after repair                    -45.9 ps                -45.9 ps
Global route before repair                  -312.8 ps               -312.8 ps
Global route, last repair pass              -42.1 ps, TNS -244      -30.8 ps, TNS -134
Overflow before detailed routing            1 edge, 1 track         1 edge, 1 track
Router violations after route stage         1                       0
Route stage, extracted                      -100.3 ps, TNS -3,812   -86.4 ps, TNS -2,433
Hold, FF, extracted                         -8.3 ps                 -17.3 ps, TNS -1,193
==========================================  ======================  ======================

Run 1 also showed that an enable's branch net named like its buffer (``enable_mouth_west_5``)
is read back from the SPEF as that instance's pins (STA-1652, over 1,000 warnings), so the
branch nets are now named ``enable_branch_*``; run 2 reads every net.

The worst paths of run 2 are the queue head's select into the write data of ways 2 and 3
(-86.4 ps): ``u_queue.head[0]_reg`` drives 12 loads and two buffers of 44 and 67 loads (177 ps
in the second), and the merged word reaches ``u_way2.u_ram/wd_in[42]`` through a 34.6 fF net and
a ``BUFx16f`` of 198 ps, while the way macro is clocked 100 ps before the head register. Hold
misses (-17.3 ps) are on the insert stage's tag into the queue entries.

The run 2 ECO stage (swaps, sizing, 128 cells, 280 nets rerouted) left 8 router violations
after its second route pass, and was still iterating when this record was written.

Sign-off on the route-stage database
------------------------------------

To see every other check of the routed B0 tile, the final stage, the three timing views and
sign-off (``signoff run signoff/dedup_tile_b0.toml``) ran in a scratch worktree with run 2's
route-stage database standing in for the ECO's output. Pin comparison against R18's A0
layout (``make check-pins-tile``): 331 of 331 kept pins identical, 349 north pins sliding.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 12 pins over; worst u_queue.gen_entry[3].u_gate.u_icg_north/SE 0.461 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed
     fail setup/func/SS: -0.086352 ns, u_queue.head[0]_reg/QN to u_way2.u_ram/wd_in[42]; 94 of 7146 endpoints miss
     fail output_setup/func/SS: -0.02607 ns, res_pba[27]_reg/QN to res_pba[27]; 1 of 183 endpoints miss
     fail hold/func/FF: -0.017286 ns, u_insert.stage_tag[27]_reg/QN to u_queue.entry_words[917]/D; 135 of 7146 miss

``SIGNOFF FAIL`` with 25 checks passing: routing, LVS, DRC, the frozen netlist, equivalence,
clocks, power (16.60 mW) and the goals among them. IR drop now passes (VDD 0.68%, VSS 0.50%,
against R13's 1.04%), so its pending row is removed; the ``ir`` check failed only on that row.
``record`` fails because ``runs/signoff.csv`` holds R13's figures (hold +6.9 ps, wire length
231,320 um against 240,840 um here); this run was not recorded, since its database stands in
for the ECO's.

Open: the hold and slew misses are the ECO stage's to repair (hold buffers, driver sizing), and
that stage did not finish its route in time; the write data into ways 2 and 3 needs the queue
head's select split by channel, as the enables now are.
