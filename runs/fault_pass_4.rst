Line rate under bursts and aging, mixed flood lists and copyless windows
========================================================================

Four cases of the testbench failed on the RTL of 26d7599, each added before
its mend: the burst part of ``line_rate`` (every lane sends three windows to
one bank of half A, then three to the next), the aging part of ``line_rate``
(the random-key traffic with the sweep at an interval of 2), and the
``workload`` parts with list lengths in turn and with windows that leave no
copy. Commits 0aa0435, e498b1d, d3c450c and c78654f mend them, and all
fourteen runs of that time pass on the RTL of 4053124. The burst and aging
cases were then two runs of their own. The sign-off command allows at most
twelve runs, so since 3e35ad6 they are parts of ``line_rate`` and the
testbench has twelve runs again, all passing (31.7 s). Section Layout pass
records the lane and the top laid out with all of it and their whole sign-off
runs.

=============================================== ================= =================
Run and case                                    RTL of 26d7599    RTL of 4053124
=============================================== ================= =================
``line_rate`` burst part, bursts of 3, key      1 of 8 pass,      8 of 8 pass,
draws 1 to 8                                    999.88 to 999.95, 1000.00, 8 cycles
                                                16 cycles
``line_rate`` burst part, bursts of 2, draws 1  5 of 8 pass       8 of 8 pass
to 8
``line_rate`` aging part, interval 2, key       0 of 5 pass,      5 of 5 pass,
sequences 33, 1 to 4                            999.30 to 999.97, 1000.00, 8 cycles
                                                14 to 30 cycles
``line_rate``, key sequences 1 to 100           100 pass          100 pass
``workload``, lists A B in turn                 670.5             800.0
``workload``, lists A A B                       777.8 to 778.9    800.0
``workload``, lists A B B                       714.3             800.0
``workload``, rounds C D E with a copyless      754.2             780.5
window (4 copies in 41 cycles: 780.5)
all fourteen runs                               11 pass           14 pass, 32.6 s
=============================================== ================= =================

Line rate figures are windows per kcycle, ``workload`` figures copies per
kcycle, both summed over the lanes. The left column is the testbench of
commit da14cf2, which branched from 26d7599, on the RTL of 26d7599.

Bank bursts
-----------

Cause. Each flow bank had a round-robin arbiter over the 16 request entries of
the crossbar. With the lanes in step and three windows in a row to one bank, a
bank gets 24 lookups within 12 ``clk_tbl`` cycles. A request that had just
missed the pointer waited while entries that were filled later, by the same
lanes' next lookups, were granted ahead of it. That lane's window then missed
its tunnel slot, and its store slot was freed past the edge that eleven slots
allow::

  line_rate burst part, key draw 2: 999.93 windows per kcycle, longest gap 16

Fix (e498b1d). Each bank grants the oldest of its waiting requests. An age
matrix over the 16 entries (240 flops at the top) records which entry came
first, and requests of one cycle are ordered by entry number. The bound of
the plan (section Store slots) is unchanged, a request still waits for at most
the 15 other entries.

Figures of the burst part of ``line_rate`` on 3e35ad6, where the part runs
after the random-key part (``+bank_burst=N``, ``+burst_key_seed=N`` for draws 1
to 8). The separate run of 4053124 gave the same passes for bursts of one to
three, and failed draws 7 and 8 with four, 2 with six and 2 and 6 with eight,
at another clock phase of the start.

============================== ======= =====================
Windows a lane to each bank    Pass    Failing draws
============================== ======= =====================
1                              8       none
2                              8       none
3                              8       none
4                              7       7
5                              7       7
6                              7       6
8                              5       2, 5, 7
============================== ======= =====================

One run with five windows and draw 1 ended without output in the sweep, and
passed on three runs after it. The cause was not found.

Bursts of three give 24 lookups to a bank in 12 cycles, which is the limit
that the plan and the Interface specification now state (no bank more than 24
lookups in any 16 ``clk_tbl`` cycles, nor more than one per cycle over a
longer span). Bursts of four and more exceed it. Nothing bounds the wait of a
lookup in the lane for one of its two tags by derivation, and these runs are
the evidence for the limit.

Aging at an interval of 2
-------------------------

Cause. The sweep visited the 256 entries of one bank in a row, and each visit
reads and writes its bank. At an interval of 2 ``clk_mnt`` cycles the swept
bank kept half of its ``clk_tbl`` cycles for lookups, which is their mean
load, so lookups queued at that bank for the whole of its part of the pass.

Fix (0aa0435). Visit n goes to bank n mod 8 and index n div 8, and an
interval of 0 or 1 is taken as 2. A bank then loses two of every 32 cycles,
and a waiting lookup meets at most one visit. The Interface specification
(section Registers) gives the order, and the aging run and the model follow it
(2ab45c0, ff9eab0).

Flood lists of mixed lengths and copyless windows
-------------------------------------------------

Record "Flood rate with mixed list lengths and with copyless windows" gives the
causes and fixes (d3c450c, c78654f). With the bench's seeds 1 to 140 the four
new ``workload`` parts pass on 4053124. In the same sweep 8 of the 140 seeds
(26, 32, 43, 45, 62, 81, 95, 132) leave a one-copy part at 789.5 to 797.1
copies per kcycle, the miss that ``signoff/pending`` lists as
``bench_one_copy_seeds``.

Not run or still open
---------------------

- Bursts of four, six and eight windows a bank stall a lane on some draws
  (table above). They exceed the stated limit.
- The ``config`` run fails with the bench's seeds 2 and 4. In both the copies
  belong to windows accepted before the replies to a flow write and a tunnel
  write, and show the flow entry from before its write with the tunnel entry
  from after its write, which the Interface specification allows. The model
  offers only the all-old and all-new outcomes.
- In the team simulator the assertion ``read_data_holds`` of ``hpe_maint``
  fires at every ``clk_mnt`` edge until about 1.85 us into a run, while the
  read register still holds unknown values, and the runs end in BENCH PASS.
  Verilator, which the testbench script uses, does not show it.

Layout pass
-----------

Three changes of constraints and flow came with the RTL. The lane has twenty
scan chains instead of sixteen (910130e), because the eleven-slot store left
sixteen chains at 1,312 or 1,313 flops against 1,200. The top has 170 scan
ports, and the four added chains of each lane stand on free east-edge tracks.
The CI floorplan check fails again on a chain over the limit: with a limit of
1,000 in a scratch copy of the lane's settings it prints ``FAIL scan chains
20 chains of 1060 to 1061 flops (limit 1000)`` and ``FLOORPLAN CHECK FAILED``.

Flat timing of top-46 with lane-15 had missed hold at FF by 8.1 ps at 293 lane
ends, every one a ``clk_tbl`` to ``clk_core`` crossing inside a lane. A report
of the worst path shows why::

  u_lane1/u_config.src_ipv4[20] (clk_tbl) -> u_lane1/u_rewrite.copy_checksum_source[4] (clk_core)
  clk_tbl at the lane's pin (clk_trunk_clk_tbl_1_1/Y)    349.7 ps early
  clk_core at the lane's pin (clk_trunk_clk_core_1_1/Y)  367.9 ps late
  clock reconvergence pessimism                          -24.0 ps
  slack (VIOLATED)                                        -8.1 ps

The lane's constraints put ``clk_tbl``'s early arrival 24 ps after
``clk_core``'s late one at FF, where the top's trunks give 14 ps on lane 1
once the shared path's pessimism is removed. We measured the arrivals at the
clock pins of all eight lanes at both corners and gave the lane's ``clk_tbl``
source latencies the measured margins less 4 ps (8593fbe, FF 205/236 ps, SS
331/383 ps).

Two trials of the lane, on the RTL before the replicate unit's mends, chose
between a wider hold margin and the new latencies:

======= ========================================== ============ ========== ========== ===============
Run     Change                                     Setup at SS  Hold at FF Cell area  Repair buffers
======= ========================================== ============ ========== ========== ===============
L16-a   hold margin 16 ps in repair, 10 ps in ECO  +23.8 ps     +12.6 ps   12,362 um2 10,571 over
                                                                                      lane-15, 2 router
                                                                                      markers
L16-b   ``clk_tbl`` latencies from flat timing     +20.2 ps     +2.4 ps    11,658 um2 1,031 over
                                                                                      lane-15
======= ========================================== ============ ========== ========== ===============

L16-a put a margin on every end, 89% of the core area, and its ECO left two
end-of-line markers on M2. L16-b repairs only the crossings that the top's
trees make short, so the flow keeps its margins of 6 ps.

Lane-16 is the lane with all of it (``make lane`` at 4053124, 4.5 minutes):
setup +71.9 ps at SS and hold +2.7 ps at FF in the flow, 87% of the core area
routed, 76.2% placed, no gcell edge short after the global router's extra
iterations, no router marker, and twenty chains of 1,060 or 1,061 flops. Top-47 is the top
with it (``make top``, 26 minutes): setup +23.2 ps and hold +6.3 ps in the
flow after the repair stage, no gcell edge short, no router marker. The repair
stage put no delay cell ahead of a lane's ``tx_tready`` (every pin read at
least 15 ps of hold), and its scan input chains reach 1,389.6 ps against
1,400. The deck's M3 section on the top's GDS finds no marker.

Flat timing of top-47 with lane-16, on the flow's parasitics of the top and the
lane's sign-off parasitics, before the sign-off runs:

====================== ============================ ==============================
Corner                 Worst hold                   Worst setup
====================== ============================ ==============================
FF                     +2.1 ps (a lane store flop)  passes
SS                     passes                       -12.0 ps at a lane's ingress
                                                    slice from the ``rx`` ports,
                                                    -15.0 ps at the ``clk_mnt``
                                                    reset synchronizer
====================== ============================ ==============================
