Whole sign-off of the lane, recorded
====================================

We ran the whole sign-off of the lane once more, with ``--record``, on the
routed lane of run lane-8 and the RTL with the assertions that wait for their
reset and the registered full reset at the top. The lane's RTL changed only in
its assertions since lane-8 was built, and synthesis of it gives the same
netlist byte for byte, so the layout was not rebuilt. The run took 125 minutes
on six cores, most of it in the constraint audit at SS.

Results
-------

Of 34 checks, 25 passed, 7 had nothing to judge, ``clocks`` failed one item
that is on the open list, and ``record`` failed because the open row for the
missing record still stood while the run wrote that record. The verdict is
therefore FAIL. The row is now removed, so the same results give OPEN.

The 17 recorded figures are in ``runs/signoff.csv``. Timing passed in every
mode and corner::

  pass setup/func/SS 0.010781 ns (at least 0), rst_core_n to u_reset.core_stage$_DFF_P_/D
  pass hold/func/FF 0.003272 ns (at least 0), u_front.u_store.g_slot[0].g_beat[5].word[64]$_DFF_P_/QN to u_front.u_store.g_slot[0].g_beat[7].word[64]$_DFF_P_/SI
  pass setup/shift/SS 1.1253 ns (at least 0), tn_rsp_data[158] to u_replicate.g_tunnel[0].data[158]$_DFF_P_/D

The gate-level runs, which had stopped on the top's crossing assertion in
every run, now pass from all four starts with both netlists::

  PASS  gatesim      24 of 24 items passed, 2107 s

The constraint audit finished within its tripled time-out, and its four checks
report::

  PASS  sdc          21 of 21 items passed, 7503 s
  PASS  constrained  19 of 19 items passed, 7501 s
  PASS  exceptions   3 of 3 items passed, 7500 s
  OPEN  clocks       15 of 16 items passed, 7501 s
    fail port_skew/func/SS/clk_core: 0.059747 ns (at most 0.04706), u_reset.core_stage$_DFF_P_/CLK at 0.4757, mean 0.5354; 1 of 383 port registers over

That register takes its clock two buffers up the tree on purpose, as the
record of the lane's route explains, and the item stays open. At TT and FF
the same register is within the limit (45.2 ps and 37.3 ps against 47.1 ps).

The bench, coverage and mutant checks of the lane, as tested through the top's
testbench, pass::

  PASS  bench        16 of 16 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 1247 s
  PASS  mutants      2 of 2 items passed, 2383 s

Against the first whole run
---------------------------

============================== ================================== ==================================
Check                          First run (lane-8)                 This run (lane-8, recorded)
============================== ================================== ==================================
``gatesim``                    0 of 24, top assertion at 1-3 ns   24 of 24
``structure``, ``crossings``   failed on the configuration        pass
``sdc``, ``constrained``,      error, audit out of time           pass
``exceptions``
``clocks``                     error, audit out of time           open, port skew 59.7 ps against
                                                                  47.1 ps at SS
``record``                     error, no row for the lane         17 figures written
setup slack, func SS           +10.8 ps                           +10.8 ps
hold slack, func FF            +3.3 ps                            +3.3 ps
============================== ================================== ==================================

Not checked
-----------

``antenna`` (the kit has no antenna rules), ``macros``, ``levels``, ``goals``,
``faults``, ``frozen`` and ``rebuilt`` had nothing to judge. The DRC deck ran
on 36 of the die's 153 windows. The ``rtl`` comparison rests on random cycles
for 26 of its 50,453 points. The record check compared nothing, since this
run wrote the record.
