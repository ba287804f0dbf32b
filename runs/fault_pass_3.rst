Mends for three more RTL faults
===============================

The cases of record "Testbench cases for three more RTL faults" failed three
runs of the testbench on the RTL of 1fdf391: ``line_rate`` on key sequence 33,
``workload`` for floods whose first list word holds the source among three
tunnels, and ``reset_all`` where shift mode ends with the resets high. Commits
3753a5c, 40c60b6 and 8cfbc0c mend one fault each, and all twelve runs pass on
the RTL of 8cfbc0c. No synthesis, layout or sign-off run was made for this
record.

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

- Synthesis of the eleven-slot lane, so its cell count and area are not known
  here, and no layout or sign-off run of the mended RTL.
- Coverage, mutants and gate-level runs of the testbench.
- The bound of 83 edges assumes the lookup request at edge 13. A request that
  waits in the lookup unit for a tag and is then held by a long bank conflict
  was not analysed or provoked.
- The causes of the one-copy flood gaps beyond the trace of seed 4, and of the
  ``config`` errors with seed 2.
