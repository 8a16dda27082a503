R11: slice decide stage split by place, tile rebuilt
=====================================================

R07's setup miss (-670.7 ps at SS) came from way read data that the placer merged in the other
macro channel: no layer below M5 crosses a way macro east to west, so those nets ran round the
middle macro pair. The decide stage was split by place (RTL revision after freeze, reason R07):

- Each channel (``u_channel0`` for ways 0 and 1, ``u_channel1`` for ways 2 and 3, module
  ``way_compare``) compares only its own two macro words against the registered read tag and
  sends hit, valid, PBA and age of each way down, 132 wires a channel.
- The queue's bucket match and newest-entry selection for each way are registered at the read
  edge, and the update written by the insert stage at that edge is registered as a bypass.
- The merge below the macros applies bypass, then queue selection, then channel result.
- Way macros are clocked on access through a clock gate, and the record macros' read and write
  clocks on reads and writes (sign-off charges the kit's macro 1.345 pJ on every clock edge).

The top took its second crossbar register in the same revision (round trip 11 cycles, plan,
Crossbar hop). Synthesis gives 18,055 cells a tile (R07 18,100) and 33,050 for the top (R09
31,936). The bench, the Murphi slice model and a cycle-by-cycle comparison of the old and the
new tile on random traffic (8 x 4 M cycles, no difference; one with the merge bypass removed
differs at cycle 377) were run on the new RTL; coverage and mutants are rerun with the full
sign-off run.

Floorplan
---------

The channel cells are found by their input cone, the macros' read data and the registers that
feed both channels (the read tag), and fenced into the lower 40 um of their channel through
global placement (``flow/dedup_tile/channels.tcl``)::

    west channel: 129 cells fenced to (22.12 47.52) (37.80 87.52), 117 shared registers
    east channel: 127 cells fenced to (75.58 47.52) (91.26 87.52), 117 shared registers

The macro row now stands where B0 needs it (y = 47.52 to 131.52 um in both revisions). The die is
113.40 x 156.06 um (17,697 um2, within the outline goal of 17,720 um2), utilization 49.95%.

First build (R11a)
------------------

=====================================  ===============  =============  =============
Point (flow figures)                   SS setup (ps)    SS TNS (ps)    FF hold (ps)
=====================================  ===============  =============  =============
First global route                     -164.9           -9,617         -6.5
Global route after two repairs         -26.1            -663           +1.9
Detailed route, extracted              -82.4            -4,962         -8.1
After threshold-voltage swaps          -23.0            -207           -7.9
=====================================  ===============  =============  =============

R07 stood at -675.8 ps at its first global route and -692.0 ps when routed. The read data paths
from the macros are no longer the worst. What remained:

- The way macros' write data (``u_queue.head[1]_reg`` to ``u_way0.u_ram/wd_in[47]``, -82.4 ps).
  The macro's clock gate sat on the tree as an ordinary sink and clocked the macro at 252 ps
  while the registers around it were at 342 to 432 ps. The gate now hangs on a copy of the
  nearest leaf buffer, as the macros did before they had gates (``flow/dedup_tile/clock.tcl``).
- The read tag's fanout into both channels (``read_tag[27]_reg`` to ``res_pba[10]_reg``, -78.0 ps),
  with 86 ps of clock skew against it between two gated groups and a ``BUFx2`` driving 32.6 fF.
- Port registers stood up to 68.4 ps from the mean arrival (bound 50 ps), at
  ``u_fingerprint.desc_valid_q_reg``: the tree builder does not balance the gated branches
  against each other.

The final-stage timing (``reports/final/timing_*``, one mode and corner a session, R10)::

    func SS setup: worst slack -23.0 ps, TNS -207.3 ps, 38 endpoints below zero
    func FF hold: worst slack -7.9 ps, TNS -147.5 ps, 40 endpoints below zero

Sign-off of the first build (R11c)
----------------------------------

The tile was built a second time with the way macros' clock gates hung on leaf-buffer copies
(R11b). At global route setup stood at -184.1 ps: the macro was now clocked 290 ps after the
registers that take its read data (``u_way2.u_ram`` to ``res_pba[43]_reg``). That build was stopped,
the gates went back on the tree, and the rebuild (R11c) gave R11a's figures exactly. Sign-off on
it (``signoff run signoff/dedup_tile.toml -j 4``)::

    OPEN  slack   setup/func/SS -0.023016 ns, u_queue.head[1]_reg/QN to u_way0.u_ram/wd_in[66]; 38 of 7145 endpoints miss
                  hold/func/FF -0.007921 ns, ins_pba[13] to u_insert_fifo.entry_words[13]_reg/D; 40 endpoints miss
    OPEN  clocks  port_skew/func/SS 0.067437 ns, u_fingerprint.desc_valid_q_reg/CLK at 0.4098, mean 0.3423
                  slew/func/TT 67.807 ps, u_fingerprint.next_seq[1]_reg/CLK; 4 of 3280 pins over
    OPEN  electrical  slew/func/SS: 63 pins over; worst u_way2.u_clock_gate.u_icg/GCLK 0.4316 ns
    FAIL  ir      nothing fails under the pending row: the drop is within 1.0% with the new grid
    FAIL  record  figures moved with the revision (round trip 11, power 16.47 mW against 25.45 mW)

24 checks passed, among them equiv, rtl, gatesim, bench, coverage, mutants, routing, DRC, LVS,
crossings, power and grid. Sign-off's setup and hold equal the final stage's own figures (R10).

Three causes were fixed in the clock stage for the next build:

- The ungated registers were one tree across the tile. A leaf of six north registers
  (``u_fingerprint.desc_valid_q_reg`` and its neighbours) hung on a buffer in the east channel,
  55 um away across the macro row. They now sit behind one buffer per region (north, south and
  the two channels), so the tree builder clusters them region by region.
- The way macros' gates, ICGx1 cells, drove the 25 fF macro clock pins directly (431 ps edge at
  SS, design review S1). Each now drives a ``BUFx6f`` beside the pin, held against repair.
- The ECO stage (``flow/lib/eco.tcl``) now runs on the routed tile before fill.

Second build (R11d, R11e)
-------------------------

With the region buffers the clock stage read a spread of 51.1 ps at SS and port registers
within 22.1 ps of the mean (R11a: 74.2 and 20.6). The route stage ended at -120.6 ps on the way
macros' write data (``u_queue.head[2]_reg`` to ``u_way0.u_ram/wd_in[30]``): the macro is clocked at
248.9 ps against 383.0 ps at the launching register, and an ``AND3x1`` drives 27 fF of write
data wire with a 310 ps edge.

The ECO stage then repaired the routed R11d tile on its extracted wires (70 slew buffers, 4 hold
buffers, 262 cells resized, 181 of them threshold-voltage swaps). Its repair ended at +10.0 ps of
setup (its margin) and +6.1 ps of hold on the parasitics it keeps. Its incremental route left one
violation through all three passes::

    violation type: Metal Spacing
        srcs: inst:u_way1.u_ram net:net2063
        bbox = (39.9470, 115.9020) - (39.9600, 115.9200) on Layer M2

``net2063`` is write data bit 90, from a buffer in the west channel to ``wd_in[90]`` of ways 1, 2 and
3. Rerouting that net alone gave the same pin access each time. From the second pass on, the ECO
now also reroutes every signal net with a pin within 5 um (then 15 um) of each marker.

With that, the third pass rerouted the nets round the marker and the route came out with no
violation. The final stage's own timing of the ECO'd tile (R11f, one mode and corner a session)::

    func SS setup: worst slack -15.0 ps, TNS -33.0 ps, 4 endpoints below zero
    func SS hold: worst slack 20.7 ps, TNS 0.0 ps, 0 endpoints below zero
    func FF setup: worst slack 158.5 ps, TNS 0.0 ps, 0 endpoints below zero
    func FF hold: worst slack 1.5 ps, TNS 0.0 ps, 0 endpoints below zero

=======================================  ============  ============  ==========================
Build                                     SS setup      FF hold       Clock spread at SS (CTS)
=======================================  ============  ============  ==========================
R07 (before the split), sign-off          -670.7        -7.4          n/r
R11c, sign-off                            -23.0         -7.9          74.2
R11d routed, before the ECO (flow)        -120.6        +0.8          51.1
R11f after the ECO (flow)                 -15.0         +1.5          51.1
=======================================  ============  ============  ==========================

The four endpoints left are the way macros' write data from the queue head
(``u_queue.head[1]_reg`` to ``u_way0.u_ram``), where the macro's gate on the tree clocks the
macro about 130 ps before the registers that send it the data. A macro clock that early helps
every read path, so the next step is a measured delay in front of each way gate, not a later
clock for all of them. The tile's mean clock arrival rose from 329.5 to 363.9 ps at SS with the
region buffers, and the top must balance to the new figure.

Sign-off of the ECO'd tile (R11f, ``signoff run signoff/dedup_tile.toml -j 10 --record``)::

    OPEN  slack       setup/func/SS -0.014992 ns, u_queue.head[1]_reg/QN to u_way0.u_ram/wd_in[30]; 4 of 7145 endpoints miss
    OPEN  electrical  slew/func/SS: 3 pins over; worst _25289_/B 0.3293 ns (at most 0.32)
    OPEN  clocks      port_skew/func/SS/core_clk: 0.080181 ns (at most 0.05), res_pba[10]_reg/CLK at 0.4576, mean 0.3774; 6 of 1747 port registers over
    FAIL  ir          drop/VSS: 1.1977 % (at most 1), 8.38 mV at clkbuf_3_6_0_core_clk (76.194, 113.94)
    figures: ... power_mw=16.21 ... setup_slack_ns=-0.014992 hold_slack_ns=0.001465

24 checks pass (hold now among them, and clock slew). Sign-off's setup and hold equal the final
stage's figures. The IR drop, which R11c passed at 0.88% on the same grid, now fails at the
clock buffers that the region buffers gathered in the east channel; it is listed in
``signoff/pending`` with that cause. The figures were recorded in ``runs/signoff.csv``.
