Second layout pass: random-start table reset, lane pin fringe and scan paths
=============================================================================

The first layout pass for four RTL faults (record "Layout pass for four RTL
faults") left the reset_table run failing from a random start, at gate level
and in the RTL, 10 M3 corner faults in the lanes' pin fringe at the top, a
setup miss at one lane pin, and a flat shift miss of 1,719.5 ps at two scan
inputs inside lane 1. This pass traced each of them. No RTL changed: the lane
keeps its layout of run lane-11, and the top was laid out again as runs top-40
to top-42.

Random-start reset_table
------------------------

The 12 errors were configuration reads of tunnel entries 232 to 239, sent on
every lane after trials whose writes of those entries meet a table reset.
In both starts no such write reached the SRAMs, so the reads showed the SRAM's
first contents: zeros from a zero start, and one random word from a random
start. The model undid a lost write by restoring the entry's earlier value
but left the entry marked as written, so it expected its own arbitrary earlier
value or the write's data. ``undo`` now restores the known flag that the change
carries, and ``redo`` sets it (daeb0e4). reset_table now runs from random
register and SRAM values (seed 1), which fails on the old model (12 errors)
and passes on the new one. All twelve runs also passed from random starts with
seeds 5 and 6. The bench's runs stay at twelve, the most that sign-off allows.

Surviving mutants
-----------------

Each survivor of the lane's and the top's mutant checks was applied to a
scratch copy of the RTL beside the true logic, which printed every cycle where
the two bits differed, over all twelve runs (for the read-ahead flag also over
3,840 random windows). None of them changes a port of the top, so no test was
added. The reasons stand in ``signoff/pending`` (rows ``bench_survivors`` and
``bench_lane_survivors``). The last two, the read-ahead stale test and the
inverted ``config_reset_seen``, rest on that comparison and on reasoning, not
on a proof.

Lane
----

The lane's whole sign-off run on lane-11 at daeb0e4 (57 minutes on eight
cores) ends SIGNOFF OPEN: 26 checks pass, gatesim among them with all 24
items, and only its size is open (43,981 cells against 39,000). Its figures
are the ``hpe_lane`` rows of ``signoff.csv`` and equal those of the run at
d9c0d58.

================================= ============
Figure, sign-off                  lane-11
================================= ============
setup, func SS                    +48.7 ps
hold, func FF                     +1.0 ps
port skew                         11.7 ps
mutants                           100%, 80% in control
lines, branches                   98.57%, 99.46%
sampled DRC                       0 beyond stock rules, 36 of 153 windows
================================= ============

The flow's deck on the whole lane had left its V1 and V2 part unfinished:
in the deck's hierarchical mode each enclosure rule took about an hour. Run
flat in 20 um tiles on four threads (``make lane-drc``, a06e9eb), the part
ended in 12.5 minutes and found 9,610 markers of V2.M3.AUX.2 alone, which
stock blocks break too. All five parts now end on the lane: 100 rules, no
marker beyond the rules that stock blocks break, and 15,234 in those.

Top
---

=========================== ============= ============= ============= =============
Figure                      top-39        top-40        top-41        top-42
=========================== ============= ============= ============= =============
change                      (first pass)  M3 closed     scan chain    second
                                          under the     bound         ingress
                                          lane pins                   hold trim
flow setup, SS              -49.9 ps      -1.3 ps       -1.3 ps       -1.6 ps
flow hold, FF               +7.0 ps       +7.1 ps       +7.1 ps       +7.1 ps
router violations           0             0             0             0
M3 faults, whole die        10 (top-37)   -             0             see below
sign-off setup, func SS     -8.9 ps, 6    -             -11.1 ps, 151 +6.6 ps
sign-off hold, FF           +6.9 ps       -             +6.9 ps       +6.9 ps
flat func SS setup          -65.9 ps      -             -35.6 ps      -8.4 ps
flat shift SS setup         -1,719.5 ps   -             +244.7 ps     +243.1 ps
=========================== ============= ============= ============= =============

Sign-off figures are from partial runs (``--only slack,electrical``), each of
which also passed every electrical item. Flat figures are our own check on
those runs' views, with the lane's views of its whole run.

M3 corner faults. The top's router reached lane pins through V3 from M3 in
the 0.2 um strip that the lanes leave open along their pin edges, and each V3
enclosure stood 18 nm beside one of the lane's own M3 tracks, half a pitch off
the top's grid. Their corners broke M3.S.6, which the router does not check.
The lane's abstract now closes M3 over the outer 0.13 um of each pin edge
(c981aab). The top routed with it to no router violation and no gcell edge
short, and the deck's M3 section on the whole die of top-41 finds no marker.

Scan paths into the lanes. The lanes' timing models are of mode ``func`` and
give scan inputs a hold arc and no setup arc, so neither the flow nor
sign-off's timing of the top times shift setup into a lane. On top-39 two
paths from ``scan_in`` ports into lanes 0 and 1 carried 37 and 41 hold cells,
3.3 ns at SS, and missed the 5 ns shift period by 1,719.5 ps in flat timing. The
repair stage now measures each of the 128 such paths and turns the hold cells
of any path over 1,300 ps into plain buffers (e01e0f1). On top-41 one path
(``u_lane2/scan_in[3]``, 2,800.9 ps through 29 cells) was changed, the longest
is 1,267.9 ps, and flat shift setup is +244.7 ps. The stage's check failed as
it should on the database of top-39 (3,365.3 ps).

Ingress setup. On top-41 sign-off read 151 of the lanes' input pins up to
11.1 ps short at SS, where the flow read +0.7 to +6 ps and both read 28 to
49 ps of hold at FF in both modes. The repair stage's hold repair had put
cells back on paths that the ECO trimmed, and sign-off reads the ports'
launch register about 15 ps later than the flow does. The stage now trims the
lanes' input pins again after its hold repair, to 30 ps of setup in the
flow's timer (4ac686c): on top-42 it took out 874 hold cells and shrank 161
at 1,005 pins, and every slack item passes.

Own checks on top-42 with lane-11
---------------------------------

=============================== ======================================================
Check                           Result
=============================== ======================================================
flat timing, func SS            clk_core -8.4 ps at 133 flops inside the lanes (the
                                worst at ``u_lane0/u_rx_slice.landing_beat[164]``),
                                clk_mnt -18.4 ps at a reset synchronizer's first stage
flat timing, func FF            pass, hold +1.0 ps
flat timing, shift SS, FF       pass, setup +243.1 ps, hold +1.0 ps
clock tree, SS                  insertion 797.1 ps (clk_core) against 595; skew
                                507.0 ps at the generator's scan lockup latch
crossing skew                   454.6 ps at SS, 299.3 ps at FF on the scan link
                                from ``scan_lockup_9_2`` to the clk_mnt divider
scan flush                      pass at both levels, chains of up to 1,149 flops
=============================== ======================================================

Whole sign-off run of the top
-----------------------------

The whole sign-off command ran on top-41 (commit d3d3c5c's open rows, with
``--record``, eleven cores) from 15:53 and ended after 111 minutes, the
first whole run of the top to end since top-13. It gave SIGNOFF FAIL, with 24
checks passing: lock, design, bench, coverage, structure, equivalence,
gatesim (24 items), grid, rtl, mutants, LVS, electrical, parasitics, corners,
power, DRC, clocks, constrained, exceptions, sdc, placement, macros,
crossings and IR drop. It failed on one item, the routing row of
``signoff/pending``, under which nothing failed: the routing check's checker
found nothing on top-41 (298 markers on top-37). Size, slack (the 151 ingress
pins of top-41), levels and the die area were open on their rows.

========================== ==========================================
Figure, whole run top-41   Value
========================== ==========================================
lines, branches            98.96%, 99.38%
mutants                    29 of 30, 16 of 20 in control (survivors
                           13, 92, 102, 105 and 110, listed)
power, workload, TT        138.3 mW (estimate: SRAMs typical only)
IR drop                    0.63%
DRC                        0 beyond stock rules on the sampled windows
router violations          0
clock skew, port skew      539.6 ps, 38.8 ps
========================== ==========================================

The command ran again on top-42 (the open rows of commit 3f16eb0, without
the routing and setup rows; ``--record``, twelve cores) from 18:04 and ended
after 104 minutes with SIGNOFF OPEN: 26 checks pass, slack (setup +6.6 ps at
SS, hold +6.9 ps at FF) and routing among them, and size, levels and the die
area are open on their rows. Its figures are the ``hpe_top`` rows of
``signoff.csv``; coverage, mutants, power, IR drop and port skew came out as
on top-41.

Not run or open
---------------

- The lane's timing views still carry no setup arc on scan inputs; the
  repair stage's bound and the flat check stand in for it.
- Flat func SS timing misses by 8.4 ps inside the lanes at their ingress
  flops and by 18.4 ps at a reset synchronizer, and the clock insertion,
  skew and crossing skew targets are missed as before.
