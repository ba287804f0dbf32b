Whole sign-off of the lane with registers at its ports
======================================================

The lane's whole sign-off was run with ``--record`` on run lane-9 (commit
f92f517, four cores, beside the top's flows and partial runs). Run lane-9 is
the lane whose ports land on registers and whose first reset register is an
ordinary leaf (record "Registers at the lane's ports"). The run took 2 hours
12 minutes, most of it in the constraint audit at SS, which finished within
the lane's patience.

Results
-------

Of 34 checks, 26 passed, 7 had nothing to judge, and ``goals`` failed::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed, 7942 s
  FAIL  goals        0 of 1 items passed, 0 s
        fail die_area_um2: 14701 (at most 14476)
  SIGNOFF FAIL hpe_lane (not signed off): 26 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

- The port skew that kept run lane-8 open now passes: ``u_reset.core_stage``
  on its own leaf is within the port skew limit, and setup at SS is
  +42.6 ps, hold at FF +3.3 ps.
- The die area failed the locked goal. The floorplan derived the outline
  from the synthesized area at every run, and the 451 cells of the port
  registers grew it from 169.128 x 85.590 um to 170.154 x 86.400 um. Commit
  1cadb99 freezes the outline, and run lane-10 is the lane at that commit.
- The mutant check passed with three survivors in control, which stand in
  ``signoff/pending`` (``bench_lane_survivors``).

=================== ============== ==============
Figure              lane-8         lane-9
=================== ============== ==============
Setup at SS         +10.8 ps       +42.6 ps
Hold at FF          +3.3 ps        +3.3 ps
Synthesized cells   40,528         40,979
Cell area           9,580.3 um2    9,432.2 um2
Die area            14,475.7 um2   14,701.3 um2
Power               6.71 mW        7.08 mW
=================== ============== ==============

The figures went to ``runs/signoff.csv``.

Not checked
-----------

Run lane-10, the lane at its frozen outline, has had one partial run
(``--only placement,slack,electrical,routing,goals``, three cores): all five
checks pass, with setup +57.2 ps at SS, hold +2.8 ps at FF and a die of
14,476 um2. It has had no whole run. In this run ``antenna`` (the kit has no
antenna rules), ``macros``, ``levels``, ``faults``, ``frozen`` and
``rebuilt`` had nothing to judge, and ``record`` compared nothing, since
this run wrote the record.
