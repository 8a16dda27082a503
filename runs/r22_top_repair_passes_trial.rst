R22: top on the signed-off tile's views, two repair passes at global route (trial)
=================================================================================

R19 placed and clocked the top on R15's tile views (mean arrival 384.1 ps at SS), and its route
stage repaired once on the global route, then routed again in full. The tile now signs off with
R18's views (357.1 ps). This trial rebuilt the top from its floorplan on R18's views with the
scripts of commit fb97438, in a scratch worktree and build folder, and stopped at the global
route (``GLOBAL_ONLY=1``) after two repair passes (``REPAIR_PASSES=2``) in place of one. The
floorplan, grid, placement and clock stages ran at 2 threads and the route stage at 4. All
figures are the flow's, at SS for setup and FF for hold.

Results
-------

=========================================  ========================  ========================
Top A0 (flow figures)                      R19 (R15 views)           R22 (R18 views)
=========================================  ========================  ========================
Clock stage after repair                   -55.3 ps, TNS -258 ps     -52.0 ps, TNS -181 ps
Global route before repair                 -254.6 ps, TNS -30,905    -320.3 ps, TNS -23,995
``core_clk`` mean arrival, spread          846.2 ps, 105.1 ps        819.7 ps, 102.7 ps
After repair pass 1                        -117.4 ps, TNS -3,181     -96.6 ps, TNS -1,777
Hold after pass 1, FF                      -12.3 ps                  -15.0 ps, TNS -1,174
After repair pass 2                        n/r                       -132.9 ps, TNS -2,724
Hold after pass 2, FF                      n/r                       -14.2 ps, TNS -370
=========================================  ========================  ========================

The first pass on the new views gained 21 ps and halved the TNS. The second pass lost what the
first had gained: it buffered 379 more nets and added 179 hold buffers, 274 of its new buffers
were lifted out of the keep-out areas into the band, and the full route that followed ran
several of the result hops' buffered nets far from where repair had timed them. The worst path
after it is a result hop from the band's launch register to lane 3:

.. code-block:: text

   868.3 ^ result_launch_pba[135]_reg/CLK (SDFHx3_ASAP7_75t_R)
    1   65.1   21.0   72.0 1086.1 v wire18690/Y (BUFx16f_ASAP7_75t_R)
    1   12.2   44.2  337.9 1424.0 v wire18689/Y (BUFx16f_ASAP7_75t_R)
   ...
               232.1   58.0 1885.3 ^ u_lane3.result_pba[39]_reg/D (SDFHx1_ASAP7_75t_L)
   744.3 1744.3   clock network delay (propagated)
   -132.9   slack (VIOLATED)

One repair segment carries 65 fF of wire (338 ps), and lane 3's registers are clocked 124 ps
before the launch register (88 ps of it returned as reconvergence pessimism). The remaining
classes after the second pass are the same as R19's: result hops into the lanes (-132.9 to
-31.2 ps), probe hops from a slice's slot state into the tile-side probe registers (-96.5 ps),
``md_ins_valid`` into the early-clocked slot gates (-62.7 ps) and ``md_rec_ready`` into the
output gate (-35.0 ps).

Conclusions
-----------

* The route stage keeps one repair pass at the top. A second pass on the rerouted wires does not
  converge while the keep-outs move its buffers and the full route then detours them.
* The next top route should be built on R18's views (pass 1: -96.6 ps).
* The result hops need their launch and capture clocks brought together (lane registers up to
  124 ps early) and buffer chains whose segments the router keeps short. These are the next
  changes to judge at global route.

Not run: detailed routing, extraction and sign-off of this trial.
