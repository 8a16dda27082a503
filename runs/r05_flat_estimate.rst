R05: flat timing at placement
=============================

We linked the placed top with four copies of the placed tile netlist in OpenSTA
(``scripts/flat_timing``), read the top's SDC, and timed both modes at SS and FF with ideal clocks.
A first pass had no wires. A second pass, made once outside the project scripts, used wires
estimated from placement. Neither is a sign-off figure: the clock trees are not built and nothing
is extracted.

============  ==============================  ================================
Mode, corner  Setup WNS / TNS (ps), no wires  Hold WNS / TNS (ps), no wires
============  ==============================  ================================
func SS       +55.7 / 0                       +18.2 / 0
func FF       +189.1 / 0                      -16.4 / -6,224
shift SS      +6,530.5 / 0                    +17.7 / 0
shift FF      +6,755.1 / 0                    -16.4 / -6,189
============  ==============================  ================================

The FF hold misses are on the record macros' address pins, before any hold repair.

With placement wires the flat run gave -266.9 ps of setup (TNS -3,131 ps) where the top alone had
reported +1.9 ps (R03). Two causes were found:

- The tile's timing model, written from the placed tile with ideal clocks, carries a clock delay of
  608 ps (rise) on ``core_clk``, taken from the unbuffered clock net (214.9 fF on the pin). With ideal
  clocks the top then sees every tile output about 590 ps early. The top's R03 slack is therefore
  not to be trusted on paths that leave a tile. Views written after the tile's clock tree replace
  this model.
- The four tiles' ``clear_done`` flags were ANDed and carried through about 800 ps of buffers to the
  insert port's register at the east end (-266.9 ps), against the rule that a signal from a tile
  passes one top register. The AND is now registered once in the band before it reaches the
  insert port and the lanes, so ``md_ins_ready`` and the lanes' ``tready`` rise one edge later after
  a core reset.

The ``probe_*`` pins reach the tile with 295 to 302 ps of the 300 ps input budget used, since the
four slices' slot registers were placed near the die centre rather than above their tiles. This is
left for the top's next placement, which should hold each slice's registers above its tile.

Also found and left open:

- In func mode a scan link from ``u_tile3`` crosses the die to a register of the register block on
  ``reg_clk`` (-110.8 ps). The SDFH scan-data setup arc does not depend on ``scan_en``, so sign-off
  times such links in func mode too. The top's chains are stitched by instance name and need
  ordering by place.
- The kit's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` holds the library dated 250407, whose
  XOR2, XNOR2 and HAxp5 arcs differ from the SS cells (STA-1111). FF timing of those arcs in
  sessions with two corners is suspect; sessions with one corner are not affected.
