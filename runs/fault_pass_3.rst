Mends for three more RTL faults
===============================

The cases of record "Testbench cases for three more RTL faults" failed three
runs of the testbench on the RTL of 1fdf391: ``line_rate`` on key sequence 33,
``workload`` for floods whose first list word holds the source among three
tunnels, and ``reset_all`` where shift mode ends with the resets high. Commits
3753a5c, 40c60b6 and 8cfbc0c mend one fault each, and all twelve runs pass on
the RTL of 8cfbc0c. Section Layout pass records the lane and top laid out
with all three, and their sign-off runs.

=========================================== ============================== ==============================
Run and case                                RTL of 1fdf391                 RTL of 8cfbc0c
=========================================== ============================== ==============================
``line_rate``, key sequence 33              999.99 per kcycle, 10 cycles   1000.00 per kcycle, 8 cycles
                                            between windows (lane 0)       between windows
``line_rate``, key sequences 1 to 100       97 pass (33, 35, 66 fail)      100 pass
``workload``, 16-member lists               800.0                          800.0
``workload``, one-member lists              800.0                          800.0
``workload``, two-member lists with the     800.0                          800.0
source
``workload``, source among four members of  605.0                          800.0
the first word, 10-beat copies
``workload``, four tunnels                  800.0                          800.0
``workload``, source among four members of  608.1                          1000.0
the first word, 8-beat copies
``reset_all``                               ``a_phase_alternates`` fails   pass
                                            at 14,336 ns
all twelve runs                             9 pass, 21.5 s                 12 pass, 23.2 s
=========================================== ============================== ==============================

The ``workload`` figures are copies per kcycle. Both columns use the testbench
of 1408573, which has not changed since, and the left one the tree of that
merge, whose RTL is that of 1fdf391.

Line rate on key sequence 33
----------------------------

Cause. The store had nine slots, sized from the latest slot release seen in
the window timeline runs (edge 71). On key sequence 33 a bank conflict held a
lookup of lane 0 longer than any in those runs, the window missed its tunnel
slot, and its slot was released after edge 71. The ingress then had no spare
when the next window came, and lane 0 took 10 cycles between two windows::

  lane 0: 3036 windows, 125.0 per kcycle on random keys, 125.0 on the shared key, 125.0 in all, longest gap 10 cycles
  ERROR cycle 33276: 999.99 windows per kcycle (999.99 on random keys, 1000.00 on one key), below the required 1000

Fix (8cfbc0c). The store is now sized from the longest lookup that the bank
arbitration allows. Each bank's round robin grants a waiting request after at
most the 15 other request entries of the crossbar, so a lookup takes at most
21 ``clk_tbl`` cycles from the lane's request register to its result register,
and the window's slot is released by edge 83. That needs 1 + floor(83 / 8) =
11 slots, so ``WAIT_SLOTS`` went from 6 to 8 (plan, section Store slots).

Figures. Key sequences 1 to 100 (``+key_seed=N``) were run on three RTLs. On
1fdf391, and again on 40c60b6 (the other two mends, nine slots), sequences 33,
35 and 66 each fail with 10 cycles between two windows of one lane (lane 0,
lane 4 and lane 0) and 999.99 windows per kcycle, and the other 97 pass. On
8cfbc0c all 100 pass with at most 8 cycles between windows. A scratch copy of
8cfbc0c with ten slots (``WAIT_SLOTS`` = 7) also passes all 100, so these
sequences alone ask for ten slots, and the eleventh comes from the bound.

Source among four members of a word
-----------------------------------

Cause. The replicate unit read the next window's first list word ahead while
the walk's own first word was still in flight, and cancelled that read when
the word arrived without the list's end. The walk's second word then waited
for the cancelled read to land. Meanwhile the walk's own buffer read a third
word past the end, and the next window's list was read only after the walk had
ended. Each window of three copies took about 40 cycles::

  lane 0: 90 copies in cycles 9293 to 10482, 75.6 per kcycle
  ERROR cycle 10486: 605.0 copies per kcycle from lists with the source among four members of a word, below the required 800

Fix (40c60b6). The reads ahead follow the length of the last list walked
(Lane microarchitecture, section Units and their signals). The next window's
first word is read ahead of the walk's own word only where the last list ended
in that word or earlier, and otherwise once the walk's word is known to end
the list or is its fourth. A word past the next is read only where the next
word is known to be open, or is on its way and the last list went on past it.
A word that arrives open still takes the other buffer back for the word after
it.

Figures. ``workload`` gives 800.0 copies per kcycle in all five parts with
10-beat copies and 1000.0 with 8-beat copies, and every lane shows 100.0 per
kcycle in the new parts::

  lane 0: 90 copies in cycles 9283 to 10182, 100.0 per kcycle
  FIGURE source_in_word_copies_per_kcycle 800.0
  FIGURE source_in_word_ipv4_copies_per_kcycle 1000.0

Shift mode with the resets high
-------------------------------

Cause. The reset-edge counters that arm the design's assertions had reached
eight before the shift and kept that value through it, so each assertion was
armed again as soon as ``scan_mode`` fell, on a state that the shift had left
undefined::

  [14336000] %Error: hpe_lane_reset.sv:95: Assertion failed in hpe_tb.dut.u_lane0.u_reset.a_phase_alternates: 'assert' failed.

Fix (3753a5c). Every such counter is cleared while ``scan_mode`` is 1, so each
assertion waits for eight edges of its reset after a shift, as after power-up.
The counters feed only assertions and are not synthesized. ``reset_all`` now
passes in 0.97 s. No project document stated when the assertions start, so
none changed for this mend.

Window timeline
---------------

``TIMELINE_JOBS=2 tests/timeline/run_timeline.sh`` on the RTL of 8cfbc0c took
35 s for the build and the five default runs, and gave the same least and most
edge at every step as on d9c0d58 (plan, section Window timeline). The
line-rate runs give 1000.00 windows per kcycle, with the latest slot release
at edge 71, 67 and 67 for seeds 1 to 3. With eleven slots at most ten are busy
at once::

  TIMELINE store slot freed                         55     71        64.20
  TIMELINE lookup of 15 clk_tbl cycles: 1 windows
  TIMELINE 9 slots busy: 320358 cycles
  TIMELINE 10 slots busy: 68218 cycles

Nine or more slots are busy in 75.8%, 76.3% and 76.2% of the lane cycles of
seeds 1 to 3, and ten in 13.3%, 5.1% and 5.2%. A slot lives 60 to 78 cycles
from its allocation to its release.

Weaknesses seen with other seeds
--------------------------------

These runs change only the seed of the testbench's own random source
(``+seed=N``) and are not part of the bench. They stay open.

One-copy floods. ``workload`` was run with seeds 1 to 140 on both RTLs. On
8cfbc0c, 7 of the 140 (seeds 4, 26, 43, 59, 61, 95 and 122) fail in one of the
two parts that give one copy per window, where one or two lanes finish the
part 2 to 12 cycles later than 10 cycles a copy. On 1fdf391 all 140 fail in
the source-in-word parts as above, and 4 of them (seeds 43, 60, 95 and 119)
also fail in a one-copy part.

==== ============================== ============================== ==========================
Seed Part                           RTL of 8cfbc0c                 RTL of 1fdf391
==== ============================== ============================== ==========================
4    two-member lists, source       798.0, lane 1 4 cycles late    800.0
26   two-member lists, source       799.0, lane 1 2 cycles late    800.0
43   one-member lists               798.0, lanes 0 and 6 2 cycles  799.0, lane 0 2 cycles
                                    late                           late
59   two-member lists, source       798.0, lanes 2 and 3 2 cycles  800.0
                                    late
60   two-member lists, source       800.0                          792.3, lanes 4 and 5 8
                                                                   cycles late
61   one-member lists               788.7, lanes 0 and 1 12        800.0
                                    cycles late
95   two-member lists, source       799.0, lane 0 2 cycles late    799.0, lane 0 2 cycles
                                                                   late
119  one-member lists               800.0                          792.3, lanes 2 and 3 8
                                                                   cycles late
122  two-member lists, source       799.0, lane 4 2 cycles late    800.0
==== ============================== ============================== ==========================

Seed 4 was traced on lane 1 in a scratch copy of the testbench that prints the
lookup unit's record queue each cycle. Two walks, starting at cycles 5652 and
5684, took 16 cycles where the others took 8, and the lane's egress was idle
for cycles 5730 to 5733. When each of the two walks started, the record behind
it had no lookup result yet. The results arrived 3 and 11 cycles later (cycles
5655 and 5695), while both lookup tags were busy. The lookup unit keeps at
most four records and two lookups in flight, so a lookup held by a bank
conflict can leave the replicate unit without the next window's finished
record, which it needs before it reads that window's first list word ahead.
The trace does not show which bank conflict held the lookups, nor each flood
read.

Configuration with seed 2. ``config`` fails with ``+seed=2`` on the RTL of
1fdf391 and of 8cfbc0c alike, with the same five errors on lanes 0, 1, 2, 4 and
5. Three copies carry a wrong ``tuser`` and two are one beat short::

  ERROR cycle 7510: lane 5 handle a034 accepted at cycle 7332: copy 0 is wrong: tuser 400da034 where 4000a034 is expected
  ERROR cycle 7619: lane 1 handle 2032 accepted at cycle 7316: copy 0 is wrong: 8 beats where 9 are expected
  BENCH FAIL: 5 errors in run config

The cause was not traced. It may lie in the RTL or in the testbench's model.

Layout pass
-----------

Both levels were laid out once more with the three mends, the lane four times
(lane-12 to lane-15) and the top three (top-43 to top-45), each run from its
synthesis.

Lane-12 (1b55043). With eleven slots the lane synthesizes to 49,517 cells, and
its placement stopped at the old target density of 0.76, since the cells need
at least 0.81 in the frozen outline: the target is now 0.86. The lane routed
clean with setup +34.7 ps, at 85% of the core, but its chains hold 1,312 or
1,313 flops against 1,200, because it has sixteen scan inputs. The floorplan
check lists both misses.

Top-43. The ECO stage stopped on a driver that was itself over the slew limit
(an ``OAI221xp5`` with no larger cell), where the midway buffer meant for
loads refused its output pin (32c3718 buffers such a driver beside it). The
repair stage then stopped with the chain from ``scan_in[0]`` into lane 0 at
1,355.5 ps against its bound of 1,300 ps (c47fc58 sets 1,400 ps, inside the
1,550 ps that the shift period leaves). Its timing was far off in any case:

::

  func_slow  setup WNS    -77.6 TNS   -21091.8  hold WNS     20.6 TNS        0.0
  u_lane5/tx_tdata[87] (hpe_lane)   545.6 ps   (clock-to-output in the lane's model)

Cause. The lane's placer and repair had used ``HB1xp67`` delay cells as
buffers on its port paths, and its clock-to-output rose to 453 ps at the
smallest load on ``tx_tdata[87]`` and 473 ps on ``rx_tready``, while the lane's
own budgets still left them over 80 ps of slack.

Lane-13 (ca554a7) bars the delay cells from the placer's and the repair stage's
design and setup repair. Lane-14 (e1a047b) gives ``rx_tready`` and the egress
outputs an output delay of 650 ps in the repair stage, against 490 and 515 ps
in the SDC. Top-44, on lane-14, met +30.0 ps after its repair at placement,
but at global route a lane pin drove 24 fF to the top's first buffer, where
the lane's arc read 479 ps, and the repair buffered 56,338 nets and left three
gcell edges short. Lane-15 (abc5fe0) also loads these outputs with 20 fF in
the repair stage.

============================= ============ ============ ============
Arc at SS, smallest load, ps  lane-12      lane-14      lane-15
============================= ============ ============ ============
``tx_tdata[87]``              453.2        406.3        362.8
largest egress arc            -            404.5        392.6
``rx_tready``                 472.8        387.3        386.7
``tx_tdata[13]`` at 24 fF     -            479 (top)    about 392
============================= ============ ============ ============

Top-45, on lane-15, routes with no gcell edge short and no router violation,
and the flow's final timing reads setup +20.8 ps at SS and hold +6.4 ps at FF
(top-42: -1.6 and +7.1). The longest scan input chain is 1,024.9 ps.

Whole sign-off runs. The lane's run on lane-15 at abc5fe0 (50 minutes on
eight cores) ends SIGNOFF OPEN on its size alone: 26 checks pass, setup
+39.3 ps at SS, hold +1.5 ps at FF, port skew 9.9 ps, coverage 98.61% of lines
and 99.48% of branches, all 30 mutants and 17 of 20 in control caught, IR drop
0.57%. Its figures are now the ``hpe_lane`` rows of ``signoff.csv``. 

The top's whole run on top-45 (116 minutes on twelve cores, at f87c131)
passes 25 checks, routing, DRC on 464 of 2,320 windows, LVS, clocks,
equivalence, gate-level runs, coverage (98.98% of lines, 99.40% of branches),
mutants (29 of 30, 17 of 20 in control) and IR drop (0.77%) among them, and
ends SIGNOFF FAIL on three hold ends alone, with size, die area and levels
open:

::

  fail hold/func/FF: -0.001379 ns (at least 0), tx4_tready to u_lane4/tx_tready; 3 of 26903 endpoints miss

The flow read +8.5 ps and more at those pins, because sign-off launches the
ready ports from their reference register about 9 ps later against the lanes'
clocks. Run top-46 (da3b26c) puts a buffer ahead of each lane ``tx_tready``
pin that the flow reads short of 15 ps of hold. A hold cell there left 5 ps of
setup at SS, and one placed beside the driver instead of the pin -130 ps, so
the stage places a plain buffer beside the pin: the flow then reads +22.5 to
+25.4 ps of hold and +15.6 ps of setup at those pins. Only the repair stage,
fill and GDS ran again. A partial run on top-46 (e713bae) passes slack (setup +19.5 ps at SS, hold +0.03 ps at FF),
electrical, LVS, equivalence, placement and the gate-level runs in 28 minutes
on twelve cores. The other checks were not run on top-46.

The checks of our own on the views of top-46 with lane-15 (``make checks``,
9 minutes) pass the scan flush (138 chains), the lookup round trip, reset
unknowns, routing layers and the SLVT share (5.1%), and leave open, as listed:
clock insertion (804.0 ps), skew (523.4 ps), crossing skew (494.2 ps), the
floorplans, and flat timing, which now misses setup at SS by 22.6 ps at 177
endpoints inside the lanes and hold at FF by 8.1 ps at 293 endpoints inside
the lanes (func) and 9.3 ps (shift), where the lane alone reads +1.5 ps of
hold. The deck's M3 section finds no marker on the GDS of top-46, and the
flow's deck on the whole lane of lane-15 nothing beyond the stock rules
(18,500 markers in them).


Commands
--------

::

  BENCH_JOBS=2 tb/run_bench.sh
  BENCH_PLUSARGS="+key_seed=N" tb/run_bench.sh line_rate
  BENCH_PLUSARGS="+seed=N" tb/run_bench.sh workload
  BENCH_PLUSARGS="+seed=2" tb/run_bench.sh config
  TIMELINE_JOBS=2 tests/timeline/run_timeline.sh

The sweeps of 100 key sequences and 140 seeds ran the simulator binary that
``tb/run_bench.sh`` builds, with the script's arguments and the one plusarg
added, two at a time on two cores. Seed 43 of ``workload``, seed 2 of
``config`` and key sequence 33 of ``line_rate`` were also run through the
script itself on both RTLs, and seed 4 of ``workload`` on 8cfbc0c, with the
same results.
The older RTLs were built from ``git archive`` trees of 1408573 and 40c60b6
outside the work tree.

Not checked
-----------

- A whole sign-off run of top-46, and the routing check and sampled DRC on it.
- The bound of 83 edges assumes the lookup request at edge 13. A request that
  waits in the lookup unit for a tag and is then held by a long bank conflict
  is shown by the review of the store sizing (row W3) to need more slots.
- The causes of the one-copy flood gaps beyond the trace of seed 4, and of the
  ``config`` errors with seed 2.
