Checks of our own, first runs
=============================

We ran the checks of ``doc/checks.rst`` on what the flows had left: the top and
the lane as placed, with parasitics estimated from placement, then the routed
lane (``build/lane/12_final``) with its extracted parasitics. Neither level had
been through a sign-off run, so nothing here is a sign-off figure, and the top
had no clock tree, which makes every flat clock figure meaningless beyond
showing that the checks run and fail.

Findings
--------

The four-state reset run failed on the RTL as it then stood. ``tx_tlast`` and
``tx_tuser`` of every lane were unknown from the end of the resets until the
lane sent its first copy::

  CHECK reset_unknowns FAIL: tx_tlast unknown in 8248 lane cycles, last at cycle 1030;
  tx_tuser unknown in 8248 lane cycles, last at cycle 1030 (of 1400 cycles after the resets)

``tx_tvalid`` was low all that time, so no sink took these values, but the
check counts every tlast and tuser bit as a control output. The egress keep,
user and last registers now clear in reset, and the check passes:

============================ ======================================== =================
RTL                          ``tx_tlast``, ``tx_tuser`` unknown        Verdict
============================ ======================================== =================
egress registers not reset   8,248 lane cycles, last at cycle 1,030    fail
cleared in reset             none in 1,400 cycles                      pass
============================ ======================================== =================

The routed lane reads 68.4% utilization against the floorplan's 58%. The
placed lane read 61.1%, and the clock tree, the repairs and hold buffers added
the rest. The floorplan check counted fill cells until we took them out, when
it read 100%.

Figures
-------

========================= ============================ =====================================
Check                     Placed views                 Routed lane, placed top
========================= ============================ =====================================
``lookup_round_trip``     5 ``clk_tbl`` cycles, all    (RTL)
                          lanes, 32 lookups
``scan_flush``            16 lane chains, 138 top      16 lane chains of 1,043 to 1,044
                          chains pass                  flops, 138 top chains pass
``slvt_share``            lane 0.9%, block 2.9%        lane 0.8%, block 2.5%
``routing_layers``        fails, not routed            lane M1 to M6, passes
``lane_floorplan``        passes (61.1%)               utilization 68.4%, fails
``flat_timing``           clk_core setup -60.2 ns      clk_core setup -17.5 ns, no top tree
``crossing_skew``         3,044,235 pairs, 34.3 ns     not run
``clock_slew``            no ``-clock_path`` limit in  the same
                          any SDC
========================= ============================ =====================================

On the lane alone, with its repaired tree and placement parasitics, the skew
within each domain came to 53.4 ps on ``clk_core`` and 31.5 ps on ``clk_tbl``.
On one crossing pair of the placed views the common-path credit of our crossing
check was 5,897 ps, equal to the timer's own reconvergence pessimism for the
same path.

Not run
-------

The flat timing, clock tree, crossing-skew and top layout checks wait for a
routed top and the sign-off runs of both levels. The whole set ran in 9 min 42 s
on the placed views.
