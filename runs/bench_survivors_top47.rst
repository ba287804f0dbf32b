Surviving mutants of run top-47
===============================

The top's whole sign-off run on top-47 (commit 3e35ad6) left four mutants
alive: 13 of the full draw and 93, 104 and 105 of the control draw. Three of
them match survivors of top-45, and we checked their reasons again against the
RTL of 3e35ad6, which the branch still carries unchanged. Mutant 105 sits in the replicate
unit's flood request registers and was visible at the ports once the traffic
was right, so the flood run got a new part (commit da00df8). The reasons for
13, 93 and 104 stand in ``signoff/pending``, row ``bench_survivors``.

Mutant 105
----------

``flood_wanted_buffer`` is one of the ``clk_core`` registers that the table
side samples, so it must change only on core-only edges. The mutant writes it
on the shared edges instead, with the buffer picked in the cycle before. In a
zero-delay simulation the ``clk_tbl`` register takes the value after the
shared edge, so the request goes out with the buffer of the later pick and the
index of the earlier one. The two picks differ in one case: the walk leaves
the first word of a list at the shared edge of the lane's table slot and asks
for the third word, while the spare still waits to read the next flood list's
first word. That word then lands in the walk's buffer and replaces the list's
third word.

The old testbench never met the case. A monitor of it in a scratch copy of the
RTL saw no such request in any of the twelve runs. The new part sends on every lane 40 trials of a four-member flood, which fills the
copy queue, a flood over an eleven-member list of three words, and a
one-member flood 44 to 59 cycles later, with egress ready 70% of the time.

We applied the mutant by hand to lane 0 in a scratch copy of the RTL, with
the ``a_request_phase`` assertion taken out, since the mutant netlist carries
no assertions. We also rebuilt the testbench on the mutant netlist of top-47.
Both fail the same way::

  ERROR cycle 7896: lane 0 handle 0041 accepted at cycle 7673: copy 8 is wrong: 10 beats where 8 are expected
  ERROR cycle 11433: lane 0 handle 0068 accepted at cycle 11215: copy 8 is wrong: 10 beats where 8 are expected
  BENCH FAIL: 5 errors in run flood

================================ ================== ==========================
Run                              Before (da00df8^)  After (da00df8)
================================ ================== ==========================
flood, mutant netlist, 105       pass (top-47)      5 errors, fails seeds 1-8
flood, mutant netlist, 13/93/104 pass (top-47)      pass
flood, unchanged RTL             pass, 0.35 s       pass, 1.10 s, seeds 1-8
all twelve runs, unchanged RTL   31.8 s             33.0 s
================================ ================== ==========================

What was not checked
--------------------

The reasons for 13, 93 and 104 rest on reading the RTL, not on a proof. Only
the flood run was repeated on the mutant netlist, since the other eleven runs
did not change. The new part hits the case on lane 0 in 1 to 8 of its 40
trials with seeds 1 to 8, so another seed or a change to the stimulus before
it could leave a lane without a hit. No whole sign-off
run has been made with the new flood run.
