Checks on the recorded lane and the unrouted top
================================================

We ran ``make checks`` after the lane's recorded whole sign-off run, at commit
0d92e90, while the top had no final DEF and no sign-off run. The summary::

  PASS     scan_flush           hpe_lane: 16 chains of up to 1044 flops shift their pattern through
  PASS     reset_unknowns       no control output unknown in 1400 cycles after the resets
  PASS     lookup_round_trip    5 clk_tbl cycles at worst over 32 lookups against 7
  PASS     routing_layers       build/lane/12_final.def: signals on M1 to M6, supplies on M1 to M6
  pending  lane_floorplan       FLOORPLAN CHECK FAILED
  pending  flat_timing          did not run (... missing netlist build/signoff/hpe_top/layout/final.v)
  pending  top_floorplan        FileNotFoundError: ... 'build/top/13_final.def'
  CHECKS OPEN: every miss is on the pending list

The lane's scan flush now runs on its sign-off netlist and passes. The
four-state reset check passes with the registered full reset, and the
dividers become known at the tenth edge of the reset. The lane's floorplan
check fails on its routed utilization, as before. The clock-slew check has no
limit to measure, since no SDC limits clock-path slew.

Every check that needs the top's final DEF or its sign-off views (flat timing,
insertion delay, crossing skew, the top's scan flush, SLVT share, the top's
routing layers and floorplan) failed for want of its input and is open.
