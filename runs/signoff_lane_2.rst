Whole sign-off of the lane, recorded again
==========================================

The whole sign-off of the lane was run once more with ``--record`` (commit
daeca18, run lane-8, eight cores), so that the lane's report that the top's
``levels`` check reads is the one of today's configuration. The lane's
layout and views were not rebuilt for it: their stage sums were unchanged.
The run took 70 minutes, most of it in the constraint audit at SS.

Results
-------

Of 34 checks, 25 passed, 8 had nothing to judge, and ``clocks`` failed the
one item that stands in ``signoff/pending``. The verdict is SIGNOFF OPEN::

  OPEN  clocks       15 of 16 items passed, 4157 s
        fail port_skew/func/SS/clk_core: 0.059747 ns (at most 0.04706), u_reset.core_stage$_DFF_P_/CLK at 0.4757, mean 0.5354; 1 of 383 port registers over
  SIGNOFF OPEN hpe_lane (not signed off): 25 passed; open: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The 17 figures it wrote to ``runs/signoff.csv`` are those of the last
recorded run (record "Whole sign-off of the lane, recorded"), to the digit,
so the file is unchanged. The stale open item that had made the last run's
report FAIL is gone.

Not checked
-----------

``antenna`` (the kit has no antenna rules), ``macros``, ``levels``,
``goals``, ``faults``, ``frozen`` and ``rebuilt`` had nothing to judge, and
``record`` compared nothing, since this run wrote the record.
