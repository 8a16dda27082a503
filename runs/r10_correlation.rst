R10: flow against sign-off timing on the same layout
=====================================================

On the R07 tile the flow's threshold-voltage swap session reported -130.9 ps at SS after its
swaps, while sign-off's run of the same layout read -670.7 ps. Every later repair decision
depends on the flow's figures, so the gap was traced before anything else.

Sessions compared
-----------------

All on ``build/dedup_tile/8_final.odb`` of R07 (sign-off ``build/signoff/dedup_tile``):

============================================================  =========  =========  =========  =========
Session                                                        SS setup   SS hold    FF setup   FF hold
============================================================  =========  =========  =========  =========
Sign-off (``report.json``)                                     -670.7     +5.7       -458.0     -7.4
Flow, both corners, SDC read before the SPEF                   -670.7     -5.0       -458.0     -12.2
Flow, one corner a session, SPEF read before the SDC           -670.7     +5.7       -458.0     -7.4
Swap session's own figure after its swaps (``7_route_swaps``)  -130.9     +3.1       n/r        n/r
============================================================  =========  =========  =========  =========

Both sessions extract with the same rules file and the same cut resistances as sign-off, whose
SPEF is one file for all three corners. Sign-off's ``SS.spef`` and the flow's extraction give the
same slack, so extraction is not the cause.

Causes
------

- Repair estimates every net that it touches again. The swap session had read the SPEF, but the
  resizer's parasitics source was still placement, so each net on a swapped cell was put back on
  a straight-line estimate, and the worst nets are the ones that detour round the middle macro
  pair. A replay in one session (``flow/lib/vt_swap.tcl`` inputs, R07's list of 94 swaps) shows
  it::

      RESULT before swaps -692.0
      RESULT swaps applied, SPEF kept -670.7
      RESULT all nets on placement estimates 11.6

- The port budgets count from the mean clock arrival, which the SDC measures when it is read.
  The flow's sessions read the SDC before the SPEF, so the input and output delays came from
  placement estimates of the clock tree. That moved the worst hold, an input path
  (``ins_pba[35]`` to ``u_insert_fifo.entry_words[695]_reg``), by 10.7 ps at SS and 4.8 ps at FF.

Fix
---

- ``extract_routed`` and the new ``read_routed_spef`` (``flow/lib/timing.tcl``) read the SDC again
  after the SPEF. The cut resistances above M5 are set too, as sign-off sets them, which
  matters at the top only.
- The swap session estimated touched nets from its global route and read the extracted SPEF back
  after each of two rounds. It was later replaced by the ECO stage (``flow/lib/eco.tcl``, R11),
  which keeps the extracted parasitics for every net whose pins do not move and extracts again
  before it reports.
- The finish stage of each level now extracts the final layout once (``flow/lib/extract.tcl``)
  and times each mode and corner in a session of its own, as sign-off does
  (``flow/lib/final_timing.tcl``, ``reports/final/timing_MODE_CORNER.rpt``). On R07 it gives::

      func SS setup: worst slack -670.7 ps, TNS -32905.4 ps, 52 endpoints below zero
      func SS hold: worst slack 5.7 ps, TNS 0.0 ps, 0 endpoints below zero
      func FF setup: worst slack -458.0 ps, TNS -22119.6 ps, 50 endpoints below zero
      func FF hold: worst slack -7.4 ps, TNS -198.4 ps, 70 endpoints below zero
      shift SS setup: worst slack 6321.6 ps, TNS 0.0 ps, 0 endpoints below zero
      shift SS hold: worst slack 5.7 ps, TNS 0.0 ps, 0 endpoints below zero

  which equals sign-off's figures in every mode and corner that was run (shift FF stopped on a
  Liberty copy written by a parallel session; the copy is now written under a name of its own
  and renamed into place).

Not done here: the top was not compared, since its R09 layout is being replaced. The same
stage runs on the top's final layout.
