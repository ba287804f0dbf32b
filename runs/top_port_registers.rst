Port registers and the mean arrival at the top
==============================================

Runs top-26 to top-29 take the open items of the top's partial sign-off on
runs top-22 and top-25 one by one: the scan link into the maintenance reset
synchronizer (-25.9 ps at SS on top-25), ``rst_core_n`` without a port
buffer, the reset ports' first registers 91 ps after the mean arrival (port
skew on top-22), and one clock pin's slew at TT. Each run is the whole top
flow on the lane of run lane-10. Sign-off figures come from partial runs of
the sign-off command (``--only slack,electrical`` or with ``clocks``) on four
or three cores beside the lane's whole run.

Causes and fixes
----------------

Scan link. The chains walk each clock tree in bands from the south edge to
the north. The last ``clk_core`` flop therefore stood at the north edge and
the first ``clk_mnt`` flop at the south edge, and the lockup latch between
them, placed midway, drove a wire of 370 um with five repeaters into the
synchronizer's SI pin, in half a period. The ``clk_core`` walk now runs from
the north edge down, so that every change of tree links two neighbours. On
top-27 that link meets setup by 142 to 209 ps.

Port buffer. The placement stage's setup repair removed the input buffer of
``rst_core_n`` with 9,521 others, and left the port on a NOR3 and a repair
buffer. The flow now looks for such ports after every repair (placement,
timing repair, ECO) and puts a buffer beside the pin. On top-27 the port
buffer item passes.

Port skew. Sign-off holds the registers behind the reset ports within 5% of
the period (47.1 ps) of their clock's mean arrival. That mean counts the
lanes' clock pins, which lie a lane's insertion (about 265 ps at SS) ahead of
the lanes' registers, and on top-25 also the generator's four registers at
the root, so it sat about 100 ps before the top's balanced registers. The
reset registers now leave their tree for a branch of their own from the
root, with delay cells up to 30 ps after the mean at placement.

Egress against the mean. The port budgets count from the register nearest
the mean. Until top-25 no register was near it, and the budgets counted from
a register about 120 ps after it. With the reset registers at the mean (run
top-26, stopped at global route) the egress outputs, which leave the lanes'
registers, missed by 172 ps in the flow's timer at timing repair. Three
changes bring the mean and the lanes' registers together:

- The reset registers stand 30 ps after the mean, inside the 47.1 ps limit.
- The generator's registers other than the dividers (``mnt_phase``,
  ``full_reset_seen``) are clocked at leaves, which raised the mean by 34 ps
  at placement. ``mnt_phase`` then loads from the dividers at the root about
  470 ps ahead of it; the hold repair put that delay behind its enable mux,
  where the register's own loop took it too (-77.1 ps at SS on top-27), so
  the flow now places a chain of four delay cells on the dividers' inputs of
  that mux.
- The top's ``clk_core`` registers are clocked 40 ps after the balance
  target, which raised the mean another 47 ps at placement.

Clock slew. The driver of a clock pin over 62 ps at SS takes the next larger
of the tree's buffers, after the repair and again in the ECO.

Results
-------

The flow's figures, at SS for setup and FF for hold:

================================ ========= ========= ========= ========= ========= =========
Item                             top-25    top-26    top-27    top-28    top-29    top-30
================================ ========= ========= ========= ========= ========= =========
clk_core mean, placement         not read  553.3 ps  587.3 ps  634.6 ps  634.6 ps  634.6 ps
Reset registers after the mean   not read  +3 ps     +22 ps    +30 ps    +30 ps    +30 ps
Ingress hold margin              20 ps     20 ps     20 ps     20 ps     12 ps     6 ps
Setup at timing repair           -39.6 ps  -172.0 ps -67.1 ps  -25.0 ps  -25.0 ps  not read
Setup at the end                 -22.8 ps  stopped   -87.3 ps  -58.7 ps  -52.6 ps  -47.5 ps
Hold at the end                  +9.8 ps   stopped   +7.4 ps   +7.7 ps   +8.0 ps   +7.3 ps
================================ ========= ========= ========= ========= ========= =========

The partial sign-off runs, setup at SS, hold at FF and slew at SS:

================================ ========== ============== ========== ========== ==========
Item                             top-25     top-27         top-28     top-29     top-30
================================ ========== ============== ========== ========== ==========
Worst setup                      -25.9 ps   -77.1 ps       -35.2 ps   -9.7 ps    -10.0 ps
Where                            scan link  mnt_phase loop ingress    ingress    ingress
Endpoints missing setup          3          510            384        204        258
Egress outputs                   met        -34.8 ps       met        met        met
Worst hold                       +9.6 ps    -2.0 ps        +6.7 ps    +6.9 ps    +6.4 ps
Worst slew                       298.1 ps   331.2 ps       361.5 ps   under 320  297.9 ps
Port buffers                     missing    pass           pass       pass       pass
================================ ========== ============== ========== ========== ==========

The worst hold is sign-off's figure over both modes. Top-29 and top-30 pass
every electrical item, so the pending row of the electrical check is gone.

On top-27 and top-29 the clocks check passed port skew at every corner in
both modes, where top-22 had missed it by 43.6 ps at SS, and stayed open on
one clock pin's slew at TT (64.9 ps on top-29)::

  OPEN  clocks       14 of 16 items passed, 7975 s
        fail slew/func/TT: 65.328 ps (at most 60), u_reset_gen.lane_rst_tbl_n[0]$_DFF_P_/CLK; 1 of 9995 pins over

On top-25 the leaf that drives that pin served 29 registers from a
BUFx12f about 25 um away. The flow sizes up the drivers of clock pins over
62 ps at SS after the repair and in the ECO; the logs of top-27 that would
show whether it sized this leaf were not kept.

The reset registers' place is their clock arrival after the ``clk_core``
mean in the flow's estimate at placement. Run top-26 was stopped at global
route (-187.0 ps). The egress outputs' setup in the flow's timer was about
52 ps worse than sign-off's on run top-27, and the ingress inputs' the same
as sign-off's on run top-28.

On top-29 the worst setup at SS is at the lanes' ingress pins::

  fail setup/func/SS: -0.009696 ns (at least 0), rx3_tdata[11] to u_lane3/rx_tdata[11]; 204 of 26772 endpoints miss, by 0.4912 ns in all

The path takes the input delay from ``u_reset_gen.u_core_sync.first_stage``
at 702.8 ps and four delay cells of 196 ps in all, three of them from hold
repair. Its electrical check passed every item, port buffers and slew
included.

The ingress and the egress pull against each other. A later reference
helps the egress outputs and costs the ingress inputs as much, and at SS
sign-off takes no reconvergence credit between the reference register and
the lanes, whose clock paths part at the source mux, so each side carries
about 35 ps of derate on each of two 700 ps clock paths. The hold delay on
the ingress comes from the flow's extra hold margin at those inputs, which
left +11.6 ps of hold at FF at those pins on top-28 and +9.3 ps on top-29. Run top-30 takes
the margin to 6 ps and misses by the same 10.0 ps, so the margin no longer
sets these paths. On top-30 the worst path carries the port's input buffer
(HB1xp67, 27 ps) and three hold cells (128 ps), and the lane's own setup time
at that pin is 58 ps::

  fail setup/func/SS: -0.009994 ns (at least 0), rx2_tdata[9] to u_lane2/rx_tdata[9]; 258 of 26772 endpoints miss, by 0.8632 ns in all

Not checked
-----------

The clocks check (port skew and clock slew) ran on top-27 and top-29 only,
and DRC, routing, LVS, IR drop and the record on none of these runs. Run
top-30 has had a partial run of slack and electrical only, and run top-31,
which is top-30 with the reroute stage (record "Top routing to the sign-off
checker's count"), none. The global route
logs of runs top-26 to top-29 were not kept.
