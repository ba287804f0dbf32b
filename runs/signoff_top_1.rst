First sign-off run of the top, stopped
======================================

We started the whole sign-off of the top, with ``--record``, on the layout of
run top-11 (commit 359405a), whose detailed route had stopped at 1,404
violations and whose GDS the flow wrote unrepaired. We stopped it after 88
minutes, before its constraint audits and the remaining groups had reported,
to land the work, so it gave no verdict, no report and no record row. The
checks below are those that reported in its log, and the timing figures come
from the reports that it had written.

Checks that reported
--------------------

::

  PASS  lock, design, size
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  rtl, structure, crossings, equiv   0 of 1 items passed
    error run: yosys exited with 1: .../layout/final.v:239265: ERROR: Cannot add cell
    `\clk_feed_clk_core_0' because a signal with the same name was already created
  ERROR gatesim      12 of 13 items passed (the same netlist error)
  OPEN  lvs          5 of 7 items passed
    fail shorts: 181 shorts: net65128 to net79504, ...
    fail opens: 2 of 103907 nets open
  OPEN  drc          3 of 11 items passed, 5179 s
    140 markers in 8 rules on 464 of the die's 2,320 windows, most of them
    V6 (51) and M6 (40) spacing at the lanes' east edge and the SRAM pins
  FAIL  antenna, grid, placement   nothing fails but a stale open item each

The four netlist checks and gatesim could not read the final netlist: the
tree stage named each trunk buffer and its output net alike. That is fixed in
the flow (commit e1730cf) but has not run through it. The antenna, grid and
placement checks failed only on open items that no longer applied, which are
now removed.

Timing
------

The timing reports of mode ``func`` were complete at SS, TT and FF::

  func SS setup  -123.8 ps  rx3_tvalid -> u_lane3
                 -121.4 ps  rx2_tvalid -> u_lane2
  func FF hold     +8.8 ps  u_clock_gen.tbl_divider -> u_clock_gen.full_reset_seen

Setup at SS misses on the lanes' ``rx*_tvalid`` inputs, whose window at the
lane leaves the top's buffer and wire too little time. Hold is met at FF.
Extraction in sign-off warned that pins of the clash-named trunk nets were not
found in the parasitics, so the clock paths through the trunks may be
incomplete there.

Not run
-------

``macros``, ``routing``, ``power``, ``ir``, ``corners``, ``parasitics``,
``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``,
``exceptions``, ``levels``, ``goals``, ``faults`` and ``record`` had not
reported when the run was stopped, and shift-mode timing was unfinished.
