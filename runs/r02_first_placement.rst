R02 and R03: first placement of both levels
===========================================

Both levels were taken from the scan-inserted netlists through floorplan, power grid, global
placement with timing-driven repair, and detailed placement. The top was placed with the tile's
abstract and a Liberty model written from the placed tile with ideal clocks.

R02
---

The tile met timing at placement: WNS +5.5 ps, TNS 0, 19,235 cells (LVT 4,147, RVT 15,059, SLVT 29).
Its worst path runs from the insert stage's age distance through the queue-room logic into the
queue valid bits, about 17 gates. The floorplan check passed on every item.

The top missed. Only two endpoints failed, both from one flop::

    worst slack max -70.9
    tns max -135.2
    u_command.reset_q_reg -> md_rec_valid   -70.9 ps
    u_command.reset_q_reg -> md_ins_ready   -64.3 ps

Synthesis had merged every unit's reset register into ``u_command.reset_q``, because they all load
the same signal. That flop drove the whole top reset tree from about 100 um east of the west edge,
and the gates that clear ``md_rec_valid`` and ``md_ins_ready`` sit beside the east pins, about
400 um away. The same slack moved between -30 and -71 ps across repeated runs.

R03
---

Synthesis now keeps each unit's reset register (a keep attribute on ``*reset_q`` before
optimization), so the metadata port's own register is placed beside its pins. Thirteen reset
registers remain at the top.

=====  ===============  ===============  ========  ===========
Run    Top WNS (ps)     Top TNS (ps)     Cells     Runtime
=====  ===============  ===============  ========  ===========
R02    -70.9            -135.2           35,956    272 s
R03    +1.9             0                36,242    288 s
=====  ===============  ===============  ========  ===========

The top's worst path is now ``u_lane3.u_coalescer.next_lba[41]`` at +1.9 ps. ``md_rec_ready`` into the
record arbiter's counters has +5.0 ps. Both levels pass the floorplan check (utilization 49.98%,
keep-outs, pin sides, the B0 strip, macro orientation, eight balanced chains, routing layers).

Not checked at this stage: hold, routing, DRC, the power grid's vias against the DRC deck, and the
``probe_*`` pins against the tile's 300 ps input budget in flat timing (the four slices' slot
registers were placed near the die centre rather than above their tiles).
