Whole sign-off of the lane at its frozen outline
================================================

The lane's whole sign-off was run with ``--record`` on run lane-10 (the
lane flow of commit 1cadb99, unchanged at 2545681, where the run started),
on four cores beside the top's flows and partial runs. Run lane-10 is the
lane with registers at its ports at the frozen outline of 169.128 x 85.590
um. The run took 1 hour 52 minutes, most of it in the constraint audit.

Results
-------

Every check that had something to judge passed::

  PASS  slack        30 of 30 items passed, 1126 s
  PASS  drc          3 of 3 items passed, 3540 s
        note: the deck ran on 36 of the die's 153 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 6723 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS hpe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=================== ============== ==============
Figure              lane-9         lane-10
=================== ============== ==============
Setup at SS         +42.6 ps       +57.2 ps
Hold at FF          +3.3 ps        +2.8 ps
Synthesized cells   40,979         40,979
Cell area           9,432.2 um2    9,391.4 um2
Die area            14,701.3 um2   14,475.7 um2
Power               7.08 mW        7.14 mW
Wire length         not read       359,630 um
=================== ============== ==============

The figures went to ``runs/signoff.csv``. The mutant check passed with the
same three survivors in control as on lane-9, which stay in
``signoff/pending`` (``bench_lane_survivors``).

Not checked
-----------

The DRC deck ran on a sample of 36 of the die's 153 windows, as the check
does by default. Equivalence rests on 20,000 random cycles for 26 of 51,524
compare points (the parser's record hash). In this run ``antenna`` (the kit
has no antenna rules), ``macros``, ``levels``, ``faults``, ``frozen`` and
``rebuilt`` had nothing to judge, and ``record`` compared nothing, since
this run wrote the record. The lane's own checks (``make checks``) did not
run on this layout's sign-off views.
