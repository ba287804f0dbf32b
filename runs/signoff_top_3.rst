Complete sign-off run of the top on run top-13
==============================================

The whole sign-off command ran on the top, with ``--record``, on the layout of
run top-13 (the flow of commit 0ed104b; configuration and open items of commit
d703f92; ``make signoff-top`` with 11 jobs), from 20:42 to 00:48, in 4 h 6
min. The lane entered through its recorded hand-off views of run lane-8. This
run is complete: every check reported, the verdict is SIGNOFF OPEN, and its 17
figures are the ``hpe_top`` rows of ``signoff.csv``. Before it, the stale open
items of the stopped run on the same layout (record "Whole sign-off run of
the top on run top-13") had been removed and the configuration entries for
the lockup latches and the scan inputs added.

The layout and its figures are those of that stopped run, which this one
repeats exactly wherever both reported. The flow has since changed (runs
top-14 and top-15, record "Top routing at the lanes' corners"); this run
judges run top-13, not the flow's present result.

Verdict
-------

::

  SIGNOFF OPEN hpe_top (not signed off): 21 passed; open: routing, drc, lvs,
  parasitics, slack, clocks, electrical, levels; not applicable: frozen,
  antenna, rebuilt, faults, record

Checks
------

::

  PASS  lock, design, size, structure, equiv, gatesim, placement, rtl,
        mutants, grid, crossings, macros, corners, exceptions,
        constrained, sdc
  PASS  bench        16 of 16 items
  PASS  coverage     3 of 3 items
  PASS  power        133.6 mW on the workload, func, TT (estimate: the SRAMs
                     count only with what their views state)
  PASS  ir           0.41% on VDD (2.84 mV at u_lane5), 0.59% on VSS (4.12
                     mV at u_lane4), from the 144 bump points of each rail
                     (estimate, as power)
  PASS  goals        800 copies and 1,000 windows per kcycle
  OPEN  routing      3 of 45 items: 1,091 markers of the router's checker
                     in 40 rules (156 shorts on M6, 123 end-of-line
                     keep-outs on M2 and 102 on M5, 53 shorts on M7),
                     282 shorts between nets, net19566 open
  OPEN  drc          3 of 10 items: 157 markers in 7 spacing rules on 464
                     of the die's 2,320 windows
  OPEN  lvs          5 of 7 items: 160 shorts, 1 of 102,951 nets open
                     (net19566)
  OPEN  parasitics   0 of 3 items: net19566 has no full parasitics
  OPEN  slack        33 of 36 items (below)
  OPEN  clocks       10 of 16 items: port skew, func clk_core 95.1 ps at SS
                     (u_reset_gen.u_core_sync.first_stage) against 47.1 ps;
                     shift scan_clk 522.2 ps at SS (u_clock_gen.mnt_phase,
                     clocked at the root) against 250 ps
  OPEN  electrical   9 of 13 items: 7 pins over the slew limit at SS, worst
                     u_lookup_xbar.rsp_fields[114] D at 489.8 ps against
                     320 ps; 1 at TT, u_lane4/fl_rsp_data[36] at 339 ps
  OPEN  levels       0 of 1 item: the lane's report under build/signoff
                     says FAIL (run lane-8 failed on a stale open item of
                     its own besides its port skew), and the top stays open
                     until that report says PASS
  N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults
  N/A   record       17 figures written to runs/signoff.csv

Timing
------

::

  func SS setup  -31.8 ps  tx2_tready -> u_lane2 (9 of 26,705 endpoints)
  func FF hold   -16.6 ps  rx2_tvalid -> u_lane2 (47 of 26,842 endpoints)
  shift FF hold   -9.1 ps  an SI pin of u_maint (2 endpoints)

Paths that touch the SRAMs are estimates, since their timing views are
typical only. The top is timed with the lane's Liberty views as given, not
flat; flat timing is one of our own checks.

What was not done
-----------------

The routing check's strips waited for free memory while other checks and
our own experiments beside the run held it; it reported last, at 14,757 s.
The exceptions check notes the hold cut from ``mnt_phase`` to
``mnt_edge_next`` in the shift constraints as in need of the project's proof;
its reason is in the shift SDC and in the top layout document (Scan), and it
has no assertion of its own in shift.

Checks of our own
-----------------

``make checks`` ran again on this run's views (``build/signoff/hpe_top``) and
the lane's of run lane-8, and gave the same figures as on the stopped run:
``CHECKS OPEN``, every miss on the open list.

::

  PASS  scan_flush (both levels), reset_unknowns, lookup_round_trip (5
        clk_tbl cycles against 7), slvt_share (4.0%), routing_layers (both
        levels), clock_slew (no clock-path slew limit in the SDC)
  FAIL  flat_timing     func SS setup -40.2 ps (tx5_tdata[127]), clk_mnt
                        -22.0 ps; FF hold -9.1 ps; shift SS setup -53.1 ps
  FAIL  clock_tree      insertion at SS clk_core 833.1 ps against 595; skew
                        clk_core 567.7 ps at SS, clk_tbl 151.2 ps
  FAIL  crossing_skew   575.4 ps at SS, 395.2 ps at FF, at u_clock_gen
  FAIL  lane_floorplan  routed utilization 68.4% against 58%
  FAIL  top_floorplan   3 of 100,192: the 30 um table channels
