Window timeline
===============

The plan's window timeline put a unicast tunnel window at 40 to 47 cycles from
its first beat in to its last beat out, which gave ``WAIT_SLOTS`` = 6. The RTL
has had seven wait slots since commit f05dd9a, so we measured the timeline of
the RTL of commit 8f95f3f and derived the slot count again (plan, section
Window timeline).

``tests/timeline/run_timeline.sh`` (commit b9e577c) builds the top with a
probe bound into every lane and a harness of its own. The harness writes 256
flow entries at place A, each a tunnel copy to one of 32 endpoints with an
outer IPv4 header and no VLAN tag, and then sends unicast windows of 128 bytes.
The probe reads the lane's registers half a cycle after each ``clk_core`` edge
and pairs every step with its window by store slot, lookup tag, copy queue
entry and descriptor handle. The build and the five default runs took 58 s
on two cores.

Runs
----

- ``alone``: 32 windows on each lane in turn, each sent 20 to 35 cycles after
  the copy before it has left, so that the windows meet both ``clk_tbl``
  phases and every tunnel slot. All 256 lookups took 5 ``clk_tbl`` cycles.
- ``deep``: the same with a VLAN tag and IPv4 options on the outer header,
  inner offset 94, copies of 6 beats.
- ``line_rate``: 8,000 windows back to back on every lane, keys drawn at
  random from the 256 entries, seeds 1, 2 and 3. The first 100 windows of
  each lane are left out of the timeline and of the rate.

From ``build/timeline/line_rate_1.log``::

  TIMELINE windows_per_kcycle 1000.00
  TIMELINE last beat on tx                          61     77        70.20
  TIMELINE store slot freed                         55     71        64.20
  TIMELINE lookup of 15 clk_tbl cycles: 1 windows

The least figures of the line-rate runs in the plan come from seed 3. Seeds 1
and 2 start two cycles later at every step from the tunnel request on.

Old and new timeline
--------------------

Edges from beat 0 accepted at the pins, a window alone, best and worst. The
old figures are the plan's before this record.

========================================= ========= ========= ===============================
Step                                      Old       Measured  Reason
========================================= ========= ========= ===============================
lane lookup request register              7, 8      12, 13    the lookup waits for the
                                                              window record, queued after
                                                              beat 7
lane lookup result register               17, 18    22, 23
tunnel request register in the lane's     19, 26    26, 33
slot
tunnel entry in the lane                  29, 36    36, 43
copy descriptor                           31, 38    37, 44
first beat on ``tx``                      33, 40    43, 50    six cycles from descriptor to
                                                              first beat, not two
eighth beat on ``tx``                     40, 47    50, 57
store slot freed                          40, 47    44, 51    freed when the rewrite has
                                                              read the last store beat
========================================= ========= ========= ===============================

Slots
-----

The lane needs 1 + floor(F_max / 8) slots in all, where F_max is the latest
slot release counted from beat 0 (plan, section Window timeline). The
line-rate runs were also made on two scratch copies of the RTL, each with one
parameter changed. Both have eight slots, and both fall short in the same way,
because a unicast window takes any free slot.

================================ ==== ================== ======================== ===========
RTL                              Seed Windows per kcycle Window starts at most    Latest
                                                         (cycles apart)           release
================================ ==== ================== ======================== ===========
``WAIT_SLOTS`` = 6, 8 slots      1    999.96             16                       71
``WAIT_SLOTS`` = 6, 8 slots      2    999.96             16                       71
``WAIT_SLOTS`` = 6, 8 slots      3    999.98             12                       67
``HELD_WINDOWS`` = 1, 8 slots    1    999.96             16                       71
commit 8f95f3f, 9 slots          1    1,000.00           8                        71
commit 8f95f3f, 9 slots          2    1,000.00           8                        67
commit 8f95f3f, 9 slots          3    1,000.00           8                        67
================================ ==== ================== ======================== ===========

On commit 8f95f3f a slot lives 60 to 78 cycles from its allocation as the
spare to its release, and all nine slots are busy in 69% to 71% of the lane
cycles of the line-rate runs. Windows by slot life:

==== ===== ===== ===== ====== ====== ====== ======= =======
Seed 60    62    64    66     68     70     71      72-78
==== ===== ===== ===== ====== ====== ====== ======= =======
1    0     886   2,597 5,296  8,436  11,931 33,991  63
2    0     201   371   2,730  15,800 15,599 28,463  36
3    103   401   403   2,431  15,697 15,399 28,730  36
==== ===== ===== ===== ====== ====== ====== ======= =======

A line-rate run fails when a lane's rate falls below one window every 8
cycles or two of its window starts are more than 8 cycles apart. Each of the
eight-slot runs failed with::

  %Fatal: hpe_timeline_tb.sv:273: Assertion failed in hpe_timeline_tb.unnamedblk5: TIMELINE FAIL: a lane fell below one window every 8 cycles

Commit d9c0d58
--------------

Commit d9c0d58 splits the same nine slots as ``WAIT_SLOTS`` = 6 and
``HELD_WINDOWS`` = 3, and reads the next flood list under the current walk.
The five default runs of ``tests/timeline/run_timeline.sh`` on it took 45 s on
two cores and gave the same least, most and mean edge at every step, and the
same slot lives, as commit 8f95f3f. The line-rate runs give 1,000.00 windows
per kcycle with the latest release at edge 71, 67 and 67 for seeds 1 to 3, and
all nine slots are busy in 69.2%, 70.7% and 70.6% of the lane cycles.

``tb/run_bench.sh`` passes all twelve runs on d9c0d58 in 29.9 s. Two scratch
copies with ``HELD_WINDOWS`` = 2 ran ``workload`` and ``line_rate`` only:

=================================== ========================== =========================
RTL                                 ``workload``, one-copy      ``line_rate``
                                    floods (both parts)
=================================== ========================== =========================
d9c0d58, 6 + 3 slots                800.0, pass                1,000.00, pass
``HELD_WINDOWS`` = 2, 6 + 2 slots   754.7, fail                999.82, fail
``HELD_WINDOWS`` = 2, 7 + 2 slots   754.7, fail                1,000.00, pass
=================================== ========================== =========================

From ``build/bench/workload.log`` of the 7 + 2 copy::

  ERROR cycle 5474: 754.7 copies per kcycle from one-member lists, below the required 800
  ERROR cycle 5798: 754.7 copies per kcycle from two-member lists that skip the source, below the required 800

The 16-member part of ``workload`` gave 800.0 in all three.

Open
----

- Nine slots have no margin at line rate, because the latest release of seed
  1 is edge 71, the latest that nine slots allow. A longer bank conflict than
  those of these runs would stall the ingress.
- With ``WAIT_SLOTS`` = 6 any ``HELD_WINDOWS`` below 3 leaves the store short
  of nine slots, and unicast traffic with random keys does not reach one
  window every 8 cycles.
- Floods, configuration traffic and egress back-pressure were not run through
  the probe.
- The probe does not run in the landing check.
