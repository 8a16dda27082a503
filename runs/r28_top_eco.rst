R28: the top's ECO stage on R24, run to its end through the session driver
==========================================================================

R26 started the top's ECO stage on R24's route-stage database and stopped it at its third
route pass; its nested sessions had also been the cause of an out-of-memory kill. This run is
the ECO stage as committed in 99b65c6 (sessions one after another from
``flow/lib/eco_sessions.sh``, threshold-voltage swaps only, route passes of at most 20
iterations, the router at 10 threads), on a copy of R24's route-stage database and the R18 tile
views in a scratch build folder. Its stage command is the one that ``make eco-top`` gives.

Run
---

===============================  ==========================================================
Step                             R28
===============================  ==========================================================
Extracted, before repair         -228.4 ps (TNS -9.72 ns), hold -14.2 ps at FF
Threshold-voltage swaps          376 cells; -70.6 ps on 15 endpoints (resizer figure on
                                 R24's extraction), worst ``u_md_ins.g_slot[0].u_gate``'s
                                 enable
Route pass 1                     15 changed nets and the route stage's 32 violations; three
                                 stops for pins without access point (the scan enables
                                 ``SE`` of ``u_md_rec.g_slot[1].data_q[103]_reg``,
                                 ``u_slice0.g_slot[1].fp_q[23]_reg`` and
                                 ``u_slice1.g_slot[0].fp_q[37]_reg``), each run again in a
                                 session of its own; 18 iterations, 18 violations on 20 nets
Route pass 2                     2,060 nets within 5 um of a violation; one access stop
                                 (``read_data[90]_reg/SE``); 20 iterations, 10 violations on
                                 12 nets
Route pass 3                     8,508 nets within 15 um of a violation; 20 iterations,
                                 15 violations on 19 nets; the stage fails
Sessions, time, memory           7 sessions one after another, 2 h 57 min, at most 11.5 GB
===============================  ==========================================================

Violations after each iteration of the third pass:

.. code-block:: text

   17,333  3,194  2,283  1,153  816  695  649  475  451  433  307  166  123  107  69  53  44  44  24  24  15

The driver worked as intended: no session held a second database, and the largest session took
11.5 GB against R26's nested 9.5 GB copy that the kernel ended. The stage wrote no database,
because it fails where its last pass leaves violations.

What stays
----------

Eleven of the 15 violations are M6 spacings between signal wires and the M6 landings of the
band's M5-to-M8 supply stacks at the west edges of three record macros
(``u_lane1``, ``u_lane2`` and ``u_lane3.u_record_queue.u_record_low.u_ram`` at
x = 173.45, 297.65 and 421.85 um): a VSS strap of M5 (x = 173.42 to 173.54 um) runs along
the macro's edge, and where the M8 straps cross it, each stack lands on M6 with a pad of
0.054 x 0.60 um across M6's direction. The same places held R24's route-stage violations, so
rerouting the nets round them, in windows of 5 and 15 um, does not clear them. Read from R24's
database, each of those three macros has a strap pair 0 to 0.6 um inside its west edge (lane 1:
VSS 173.42 and VDD 173.61 um against the edge at 173.448 um; lane 2: 297.62 and 297.81 against
297.432; lane 3: 421.82 and 422.01 against 421.416), while lane 0's low macro has its pair
astride the edge (VSS 49.22, VDD 49.41 against 49.464 um) and no violation; the high macros'
west pairs stand 2.5 to 2.9 um inside. The other four
lie at x = 199 to 201 um, y = 165 to 168 um, just below the south-east corner of lane 1's high
record macro (east edge 200.924 um), where a tap column stands under a VDD strap of M5
(x = 200.61 um) in the densest part of slice 0's crossbar logic (``OA22x2`` selects), also as
in R24.

Both are causes in the power grid and the floorplan, not in the route: the next change moves
the band's M5 straps or their stacks off the record macros' edges and keeps the crossbar's
select logic off the strap and tap column, and the top is then routed again from its grid.

ECO with all moves (trial)
--------------------------

A trial in a second scratch folder ran the same stage with ``ECO_MOVES=all`` (sizing, buffers
and hold repair as the tile takes them), to see whether the top's 732 slew pins and its hold
could be repaired there. It stopped three times before routing, on faults of the stage that
only the top meets: the sizing of slew drivers read the output net of a driver that is no buffer
and has no pin ``Y`` (a register or a macro), the cells that stand in the keep-out areas are
held in place through legalization and one of them, sized up, overlapped its neighbour
(DPL-0033), and holding those cells against sizing then stopped ``insert_buffer`` on a net that
feeds them (RSZ-3009). Those fixes were not committed, and the trial was not continued.
