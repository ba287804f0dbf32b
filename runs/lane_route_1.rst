Lane, clock trees to the first routed lane
==========================================

These runs took the lane from detailed placement through the clock trees,
timing repair at both corners, routing, the ECO stage and fill to GDS. The RTL
had ``HELD_WINDOWS`` = 2 and sixteen scan chains. Slacks are in ps from the
flow's own timing, with placement estimates up to global routing and extracted
wires after it.

Clock trees
-----------

Both trees are built at SS from LVT buffers. A first tree of ``BUFx4`` to
``BUFx16f`` gave 269 to 288 ps in ``clk_core`` and 176 to 182 ps in
``clk_tbl``, eight and six levels deep. With ``BUFx12f``, ``BUFx16f`` and
``BUFx24`` alone the trees came out at 243 to 265 ps and 173 to 180 ps, so we
kept those. The ``clk_tbl`` tree is about 75 ps shallower than the
``clk_core`` tree, against the 100 ps of the plan, and the ``clk_core`` part
is 35 ps over its budget of 230 ps.

========================== ============ ============
Tree at SS                 ``clk_core`` ``clk_tbl``
========================== ============ ============
network latency (ps)       243 to 265   173 to 180
skew (ps)                  21.5         6.9
largest slew at a register 45.7 ps      34.2 ps
levels                     7 to 8       5 to 6
========================== ============ ============

Run lane-5
----------

The first repair freed ``scan_en`` in functional mode, so that the chains
would get hold repair. That made every SE pin a setup endpoint at the
functional clock::

  u_front.u_store.g_slot[4].g_beat[5].word[60]$_DFF_P_/SE  1317.66  2085.77  -768.11 (VIOLATED)

Neither sign-off mode times SE, because both hold ``scan_en`` constant. The
flow now times the shift SDC as a mode of its own, with ``scan_en`` released
there and given only the shift budget for setup. Held at 1, it closed every
clock gate to the timer and left 16,799 flops untimed in shift.

With that, the repair left misses on the chain ports alone. Each chain began
with ``clk_tbl`` flops, whose root reaches the lane about 100 ps after
``clk_core``, while ``scan_in`` is timed to ``clk_core``. The first flop of a
chain then needed more hold delay at FF than its setup left at SS:

=================================================== ======= ========
Path                                                SS      FF hold
                                                    setup
=================================================== ======= ========
``scan_in[1]`` to its chain's first flop            -19.2   -13.5
``u_replicate.g_tunnel[1].data[221]`` to            -19.4
``scan_out[7]``
=================================================== ======= ========

We made two changes. Chains now start with the ``clk_core`` flops and end
with the ``clk_tbl`` flops, with the lockup latch clocked by ``clk_core``. In
functional mode the chain ports are no longer timed for setup, since no flop
takes its scan input there, and their hold stays. The exception is in the
functional SDC with its reason.

Run lane-6
----------

This run reached GDS. The routers left no overflow and no violation.

================= ============ ============ ========= ========= ========
Stage             SS setup WNS SS setup TNS FF hold   Hold      Area um2
                                            WNS       buffers
                                                      added
================= ============ ============ ========= ========= ========
repair (lane-5)   -19.4        -279.7       -13.5     6,039     9,190
repair            +0.3         0            -3.8      7,573     9,395
global route      -27.0        -375.6       -2.9      1,204     9,463
detailed route    -1.9         -1.9         -2.3      0
ECO and fill      -3.7         -3.7         +4.5      974       9,520
================= ============ ============ ========= ========= ========

Setup at global routing missed on ``clk_core`` to ``clk_tbl`` crossings into
``u_config.config_data``, whose paths carry a hold cell of 76 ps at SS for
their hold at the shared edge. They met after detailed routing. The sign-off
command's ``--only slack,electrical`` then failed on one endpoint:

::

  fail setup/func/SS: -0.001654 ns (at least 0), rst_core_n to u_reset.core_stage$_DFF_P_/D
  fail hold/func/FF: -0.003104 ns (at least 0), rst_core_n to u_reset.core_stage$_DFF_P_/D
  fail hold/shift/FF: -0.003104 ns (at least 0), rst_core_n to u_reset.core_stage$_DFF_P_/D

The path from ``rst_core_n`` must take at least 71 ps at FF and at most
153 ps at SS. It held two ``HB2xp67`` hold cells, whose delay grows 2.44 times
from FF to SS, against 2.03 times for ``BUFx2`` in LVT, so no count of hold
cells fits. The window is narrow because the port may change as soon as the
mean clock edge and as late as 627 ps after it, and the top's early and late
arrivals at the lane pin differ by 58 ps at SS and 37 ps at FF. Note that a
clock buffer grows only about 1.6 times from FF to SS, so a register clocked
earlier needs less hold delay at FF than it gives up in setup at SS.

Runs lane-7 and lane-8
----------------------

The RTL of these runs loads the egress registers only with a beat, which
shortened the paths from ``rx_tvalid``. We changed two things:

- The ECO stage turns hold cells on paths that miss setup into LVT buffers and
  bars hold cells, aims its hold repair a hair under 0 ps, so that it pads no
  end that already meets (it had added 974 buffers for one miss), and moves
  the cells of an end that still misses hold to a slower threshold while its
  setup stays met.
- The first register behind ``rst_core_n`` takes its clock from further up
  the tree, one level in lane-7 and two in lane-8.

===================== ============== ============== ================ ========
Run, stage            SS setup WNS   FF hold WNS    Sign-off,        Area um2
                                                    rst_core_n path
===================== ============== ============== ================ ========
lane-6, final         -3.7           +4.5           -1.7 setup,      9,520
                                                    -3.1 hold
lane-7, final         +3.4           +1.1           +10.4 setup,     9,610
                                                    -0.9 hold
lane-8, repair        +3.3           +6.7                            9,557
lane-8, global route  -17.6          +6.0                            9,625
lane-8, detail route  +10.9          +3.7
lane-8, final         +9.1           +3.7                            9,625
===================== ============== ============== ================ ========

In lane-7 the flow's own timing met everywhere, and the sign-off command still
found hold short by 0.86 ps on the reset path. Its reference register for the
port delays is picked at each corner alone, while the flow's is picked over
both corners, which here made the flow 7 ps pessimistic in setup and 2 ps
optimistic in hold. Two levels up the tree take the register far enough from
the edge of its window. The lane-8 repair then met hold before routing, and
the ECO stage found nothing to repair.

Sign-off of lane-8
------------------

The whole sign-off run took 91 minutes on four cores and passed slack with
+10.8 ps of setup and +3.3 ps of hold, as well as DRC, LVS, IR drop,
equivalence, RTL comparison, bench, coverage and mutants::

  PASS  slack        30 of 30 items passed, 1644 s
  PASS  drc          3 of 3 items passed, 2720 s
  FAIL  gatesim      0 of 24 items passed, 2738 s
  ERROR sdc          0 of 1 items passed, 5473 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

``structure`` and ``crossings`` failed on the configuration (the unread
``scan_mode`` and the two clocks' fixed phase) and passed in a run of their own
once it stated both. The constraint audit behind ``sdc``, ``exceptions``,
``clocks`` and ``constrained`` walks every port and clock pair on one thread
and ran out of its hour at SS, so the configuration now triples its
patience. With three hours, a run of those four checks alone took 103 minutes.
``sdc``, ``exceptions`` and ``constrained`` passed, and ``clocks`` failed one
item::

  fail port_skew/func/SS/clk_core: 0.059747 ns (at most 0.04706), u_reset.core_stage$_DFF_P_/CLK at 0.4757, mean 0.5354; 1 of 383 port registers over

That register is the one whose clock is taken two buffers up the tree. One
buffer up (lane-7) stays within the limit but misses hold by 0.86 ps, so the
port's window, not the tree, is the cause, and it stays an open item.
``gatesim`` fails on the top's own assertion from random starts, with the
synthesized lane as with the routed one.

Not checked
-----------

Equivalence of the routed netlist by our own target (sign-off's ``equiv`` and
``rtl`` did compare it), and the project's own checks of insertion delay and
crossing skew through the hierarchy, which need the routed top.
